# Scheduler partition (rsv_sch), revision B: the metal-only respin of
# revision A with the third-last channel in the pick. Its sources are the
# patched copy that make revision-b-sources writes.
include = "signoff/rsv_sch.limits.toml"
design = "build/revision_b/designs/rsv_sch.json"

# synth is the patched RTL synthesized with the flow's settings
# (make revision-b-synth-rsv_sch), so equivalence proves the respin against it.
[files]
synth = "build/flow/rsv_sch/results/asap7/rsv_sch/revb/1_2_yosys.v"
odb = "build/flow/rsv_sch/results/asap7/rsv_sch/revb/6_final.odb"
gds = "build/flow/rsv_sch/results/asap7/rsv_sch/revb/6_final.gds"

# The respin rewires spare cells in metal above M1 only.
[frozen]
start = "build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
reason = "revision B is a metal-only respin of revision A: devices and every layer through M1 stay as taped out, and no instance is added or moved"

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

# Revision B's own targets, from the bench's spacing run: with plenty of
# credits the closest writes of one channel are exactly four cycles apart,
# also where only the third-last pick blocks the channel.
[[goal]]
figure = "bench_closest_channel_gap"
min = 4
max = 4
