# Slice partition (rsv_slc), revision B: the metal-only respin of revision A
# with the RGB10A2 alpha rounded half up. Its sources are the patched copy
# that make revision-b-sources writes.
include = "signoff/rsv_slc.limits.toml"
design = "build/revision_b/designs/rsv_slc.json"

# synth is the patched RTL synthesized with the flow's settings
# (make revision-b-synth-rsv_slc), so equivalence proves the respin against it.
[files]
synth = "build/flow/rsv_slc/results/asap7/rsv_slc/revb/1_2_yosys.v"
odb = "build/flow/rsv_slc/results/asap7/rsv_slc/revb/6_final.odb"
gds = "build/flow/rsv_slc/results/asap7/rsv_slc/revb/6_final.gds"

# The respin rewires spare cells in metal above M1 only. The nets whose
# pins it changes (patch nets, the spare groups' tie nets, and the revision A
# nets that gain or lose a pin, as make respin-rsv_slc lists them in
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
start = "build/flow/rsv_slc/results/asap7/rsv_slc/base/6_final.odb"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1"]
except = ["eco_*", "spare_*_low", "_00172_", "_00327_", "_03034_", "_03035_", "_03036_", "_03077_", "_03078_", "_03079_",
  "_09974_", "_10009_"]
reason = "revision B is a metal-only respin of revision A: devices and every layer through M1 stay as taped out, and no instance is added or moved. The excepted nets are those whose pins the respin changes; their new VIA12s lie inside the pins' M1, so the M1 mask is unchanged, which the respin's V1 check and the base-layer XOR of the GDS prove"

[[mode]]
name = "func"
sdc = ["constraints/rsv_slc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsv_slc.sdc"]

# reorder-bank SRAM; the kit ships a typical view only
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location after global placement"

# Port budgets: the share of the period spent outside the slice, derived in
# the specification's section on floorplan and clocking
# Functional inputs come from flops of the top or SCH at least 80 ps away
# (8.49% of the functional period). The return valids and tags feed the lane
# clock-gate enables, so they keep half the cycle outside.
[[timing.port]]
name = ["ret_valid*", "ret_tag*"]
input_pct = [8.49, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["ret_data*", "rgn_*", "pick_*", "cfg_*", "rst_n"]
input_pct = [8.49, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["lane_free*", "cand_*", "sec_*"]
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

# Each port's 16-bit tag reaches every slice whole. The slice bits were
# decoded into ret_valid by the top, and bit 15 is a spare that SCH always
# sends as zero.
[[allow]]
what = "unread_input"
names = ["ret_tag[0]", "ret_tag[1]", "ret_tag[15]", "ret_tag[16]", "ret_tag[17]", "ret_tag[31]", "ret_tag[32]", "ret_tag[33]", "ret_tag[47]", "ret_tag[48]", "ret_tag[49]", "ret_tag[63]"]
reason = "the tag's slice bits are decoded by the top into ret_valid, and bit 15 of each tag is a spare sent as zero"

# Revision B's own targets, from the bench's alpha run: RGB10A2 pixels whose
# alpha average lies exactly halfway between two codes were written and
# checked at both sample counts.
[[goal]]
figure = "bench_alpha_halves_4x"
min = 1

[[goal]]
figure = "bench_alpha_halves_8x"
min = 1
