# Scheduler partition (rsv_sch)
include = "signoff/rsv_sch.limits.toml"
design = "designs/rsv_sch.json"

[files]
synth = "build/flow/rsv_sch/results/asap7/rsv_sch/base/1_2_yosys.v"
odb = "build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.odb"
gds = "build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsv_sch.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsv_sch.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location after global placement"

# Port budgets: the share of the period spent outside SCH, derived in the
# specification's section on floorplan and clocking
[[timing.port]]
name = ["wsec_*", "req_ready*", "cand_*", "job_start", "cfg_*", "rst_n"]
input_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_port_n"]
input_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["wr_credit*"]
input_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["wr_valid", "wr_addr*", "wr_data*", "wr_strb*", "req_valid*", "req_addr*", "req_tag*", "rgn_*", "pick_*", "job_done", "job_sectors*"]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Tied outputs: every write strobes all bytes, and a slice's share of a
# region is a whole number of blocks of two sectors, so its count is even.
[[allow]]
what = "constant_output"
names = ["wr_strb", "rgn_count[0]", "rgn_count[6]", "rgn_count[12]", "rgn_count[18]"]
reason = "wr_strb is all ones with every write, and each slice's sector count is even"

# The candidate table finds a region by its number modulo 8, which is unique
# because at most eight regions are in flight.
[[allow]]
what = "unread_input"
names = ["cand_seq[3]", "cand_seq[4]", "cand_seq[8]", "cand_seq[9]", "cand_seq[13]", "cand_seq[14]", "cand_seq[18]", "cand_seq[19]"]
reason = "the region table is indexed by the region number modulo 8, and at most eight regions are in flight"
