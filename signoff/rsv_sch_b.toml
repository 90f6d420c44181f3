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

# The respin rewires spare cells in metal above M1 only. The nets whose
# pins it changes (patch nets, the spare groups' tie nets, and the revision A
# nets that gain or lose a pin, as make respin-rsv_sch lists them in
# touched_nets.txt) get VIA12s at new places on their pins, since a spare
# output has no via in revision A and a pin that changes net may need
# another point. The check counts such a via as an M1 change of its net,
# although its M1 enclosure lies inside the pin's own M1 and leaves the M1
# mask as it was. The nets of that list on which the check finds such a via
# are excepted here (the check fails on a name that matches no change), and
# every other net is held to revision A's M1. For the excepted nets the
# respin's V1 check fails on any VIA12 whose enclosure leaves the cells' M1,
# and the base-layer XOR of the two GDS must be empty.
[frozen]
start = "build/flow/rsv_sch/results/asap7/rsv_sch/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["eco_*", "spare_*_low", "_00138_", "_00139_", "_00948_", "_00949_", "_01970_", "_02223_", "_04141_", "_04190_",
  "_06243_", "_06245_", "_06247_", "_06248_", "clknet_leaf_95_clk_regs", "scan_en_buffered_tree0_161_out"]
reason = "revision B is a metal-only respin of revision A: devices and every layer through M1 stay as taped out, and no instance is added or moved. The excepted nets are those whose pins the respin changes; their new VIA12s lie inside the pins' M1, so the M1 mask is unchanged, which the respin's V1 check and the base-layer XOR of the GDS prove"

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
