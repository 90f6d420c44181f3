# Chirchiq-RSV top level (rsv_top), revision B: revision A's top with the
# respun partitions. The top's own logic and layout do not change. Its
# sources are the patched copy that make revision-b-sources writes.
include = "signoff/rsv_top.limits.toml"
design = "build/revision_b/designs/rsv_top.json"
# The top reads four slices and SCH flat, so every tool gets three times its
# time-out.
patience = 3

# The partitions are black boxes in the top's synthesis, and the top's own
# RTL is the same in both revisions, so revision A's netlist is also B's.
[files]
synth = "build/flow/rsv_top/results/asap7/rsv_top/base/1_2_yosys.v"
odb = "build/flow/rsv_top/results/asap7/rsv_top/revb/6_final.odb"
gds = "build/flow/rsv_top/results/asap7/rsv_top/revb/6_final.gds"

# Only the partitions inside change, so every cell, net and wire of the top
# stays as in revision A.
[frozen]
start = "build/flow/rsv_top/results/asap7/rsv_top/base/6_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision B changes only the partitions, by metal-only respins, so the top's own cells, connections and wiring stay as in revision A"

[[mode]]
name = "func"
sdc = ["constraints/rsv_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsv_top.sdc"]

# reorder-bank SRAMs inside each slice; the kit ships a typical view only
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

# Respun partitions, by views of their revision B databases
# (make revision-b-views-LEVEL). Their own revision B runs are the ones that
# the levels check reads.
[[macro]]
name = "rsv_slc"
lef = "build/flow/views_revb/rsv_slc.lef"
gds = "build/flow/rsv_slc/results/asap7/rsv_slc/revb/6_final.gds"
lib = { slow = "build/flow/views_revb/rsv_slc_slow.lib", typical = "build/flow/views_revb/rsv_slc_typical.lib", fast = "build/flow/views_revb/rsv_slc_fast.lib" }
report = "build/signoff/rsv_slc_b/report.json"

[[macro]]
name = "rsv_sch"
lef = "build/flow/views_revb/rsv_sch.lef"
gds = "build/flow/rsv_sch/results/asap7/rsv_sch/revb/6_final.gds"
lib = { slow = "build/flow/views_revb/rsv_sch_slow.lib", typical = "build/flow/views_revb/rsv_sch_typical.lib", fast = "build/flow/views_revb/rsv_sch_fast.lib" }
report = "build/signoff/rsv_sch_b/report.json"

# Supply enters at the M9 bumps of the die floorplan. Each bump is fed at its
# centre and 8 um above and below on its strap, since one point under a 16 um
# pad overstates the drop of the thin M9 strap.
[power]
sources.VDD = [
  ["M9", 12.5, 4.5], ["M9", 12.5, 12.5], ["M9", 12.5, 20.5],
  ["M9", 12.5, 54.5], ["M9", 12.5, 62.5], ["M9", 12.5, 70.5],
  ["M9", 12.5, 104.5], ["M9", 12.5, 112.5], ["M9", 12.5, 120.5],
  ["M9", 12.5, 154.5], ["M9", 12.5, 162.5], ["M9", 12.5, 170.5],
  ["M9", 12.5, 204.5], ["M9", 12.5, 212.5], ["M9", 12.5, 220.5],
  ["M9", 12.5, 254.5], ["M9", 12.5, 262.5], ["M9", 12.5, 270.5],
  ["M9", 12.5, 304.5], ["M9", 12.5, 312.5], ["M9", 12.5, 320.5],
  ["M9", 12.5, 354.5], ["M9", 12.5, 362.5], ["M9", 12.5, 370.5],
  ["M9", 62.5, 4.5], ["M9", 62.5, 12.5], ["M9", 62.5, 20.5],
  ["M9", 62.5, 54.5], ["M9", 62.5, 62.5], ["M9", 62.5, 70.5],
  ["M9", 62.5, 104.5], ["M9", 62.5, 112.5], ["M9", 62.5, 120.5],
  ["M9", 62.5, 154.5], ["M9", 62.5, 162.5], ["M9", 62.5, 170.5],
  ["M9", 62.5, 204.5], ["M9", 62.5, 212.5], ["M9", 62.5, 220.5],
  ["M9", 62.5, 254.5], ["M9", 62.5, 262.5], ["M9", 62.5, 270.5],
  ["M9", 62.5, 304.5], ["M9", 62.5, 312.5], ["M9", 62.5, 320.5],
  ["M9", 62.5, 354.5], ["M9", 62.5, 362.5], ["M9", 62.5, 370.5],
  ["M9", 112.5, 4.5], ["M9", 112.5, 12.5], ["M9", 112.5, 20.5],
  ["M9", 112.5, 54.5], ["M9", 112.5, 62.5], ["M9", 112.5, 70.5],
  ["M9", 112.5, 104.5], ["M9", 112.5, 112.5], ["M9", 112.5, 120.5],
  ["M9", 112.5, 154.5], ["M9", 112.5, 162.5], ["M9", 112.5, 170.5],
  ["M9", 112.5, 204.5], ["M9", 112.5, 212.5], ["M9", 112.5, 220.5],
  ["M9", 112.5, 254.5], ["M9", 112.5, 262.5], ["M9", 112.5, 270.5],
  ["M9", 112.5, 304.5], ["M9", 112.5, 312.5], ["M9", 112.5, 320.5],
  ["M9", 112.5, 354.5], ["M9", 112.5, 362.5], ["M9", 112.5, 370.5],
  ["M9", 162.5, 4.5], ["M9", 162.5, 12.5], ["M9", 162.5, 20.5],
  ["M9", 162.5, 54.5], ["M9", 162.5, 62.5], ["M9", 162.5, 70.5],
  ["M9", 162.5, 104.5], ["M9", 162.5, 112.5], ["M9", 162.5, 120.5],
  ["M9", 162.5, 154.5], ["M9", 162.5, 162.5], ["M9", 162.5, 170.5],
  ["M9", 162.5, 204.5], ["M9", 162.5, 212.5], ["M9", 162.5, 220.5],
  ["M9", 162.5, 254.5], ["M9", 162.5, 262.5], ["M9", 162.5, 270.5],
  ["M9", 162.5, 304.5], ["M9", 162.5, 312.5], ["M9", 162.5, 320.5],
  ["M9", 162.5, 354.5], ["M9", 162.5, 362.5], ["M9", 162.5, 370.5],
  ["M9", 212.5, 4.5], ["M9", 212.5, 12.5], ["M9", 212.5, 20.5],
  ["M9", 212.5, 54.5], ["M9", 212.5, 62.5], ["M9", 212.5, 70.5],
  ["M9", 212.5, 104.5], ["M9", 212.5, 112.5], ["M9", 212.5, 120.5],
  ["M9", 212.5, 154.5], ["M9", 212.5, 162.5], ["M9", 212.5, 170.5],
  ["M9", 212.5, 204.5], ["M9", 212.5, 212.5], ["M9", 212.5, 220.5],
  ["M9", 212.5, 254.5], ["M9", 212.5, 262.5], ["M9", 212.5, 270.5],
  ["M9", 212.5, 304.5], ["M9", 212.5, 312.5], ["M9", 212.5, 320.5],
  ["M9", 212.5, 354.5], ["M9", 212.5, 362.5], ["M9", 212.5, 370.5],
]
sources.VSS = [
  ["M9", 37.5, 29.5], ["M9", 37.5, 37.5], ["M9", 37.5, 45.5],
  ["M9", 37.5, 79.5], ["M9", 37.5, 87.5], ["M9", 37.5, 95.5],
  ["M9", 37.5, 129.5], ["M9", 37.5, 137.5], ["M9", 37.5, 145.5],
  ["M9", 37.5, 179.5], ["M9", 37.5, 187.5], ["M9", 37.5, 195.5],
  ["M9", 37.5, 229.5], ["M9", 37.5, 237.5], ["M9", 37.5, 245.5],
  ["M9", 37.5, 279.5], ["M9", 37.5, 287.5], ["M9", 37.5, 295.5],
  ["M9", 37.5, 329.5], ["M9", 37.5, 337.5], ["M9", 37.5, 345.5],
  ["M9", 87.5, 29.5], ["M9", 87.5, 37.5], ["M9", 87.5, 45.5],
  ["M9", 87.5, 79.5], ["M9", 87.5, 87.5], ["M9", 87.5, 95.5],
  ["M9", 87.5, 129.5], ["M9", 87.5, 137.5], ["M9", 87.5, 145.5],
  ["M9", 87.5, 179.5], ["M9", 87.5, 187.5], ["M9", 87.5, 195.5],
  ["M9", 87.5, 229.5], ["M9", 87.5, 237.5], ["M9", 87.5, 245.5],
  ["M9", 87.5, 279.5], ["M9", 87.5, 287.5], ["M9", 87.5, 295.5],
  ["M9", 87.5, 329.5], ["M9", 87.5, 337.5], ["M9", 87.5, 345.5],
  ["M9", 137.5, 29.5], ["M9", 137.5, 37.5], ["M9", 137.5, 45.5],
  ["M9", 137.5, 79.5], ["M9", 137.5, 87.5], ["M9", 137.5, 95.5],
  ["M9", 137.5, 129.5], ["M9", 137.5, 137.5], ["M9", 137.5, 145.5],
  ["M9", 137.5, 179.5], ["M9", 137.5, 187.5], ["M9", 137.5, 195.5],
  ["M9", 137.5, 229.5], ["M9", 137.5, 237.5], ["M9", 137.5, 245.5],
  ["M9", 137.5, 279.5], ["M9", 137.5, 287.5], ["M9", 137.5, 295.5],
  ["M9", 137.5, 329.5], ["M9", 137.5, 337.5], ["M9", 137.5, 345.5],
  ["M9", 187.5, 29.5], ["M9", 187.5, 37.5], ["M9", 187.5, 45.5],
  ["M9", 187.5, 79.5], ["M9", 187.5, 87.5], ["M9", 187.5, 95.5],
  ["M9", 187.5, 129.5], ["M9", 187.5, 137.5], ["M9", 187.5, 145.5],
  ["M9", 187.5, 179.5], ["M9", 187.5, 187.5], ["M9", 187.5, 195.5],
  ["M9", 187.5, 229.5], ["M9", 187.5, 237.5], ["M9", 187.5, 245.5],
  ["M9", 187.5, 279.5], ["M9", 187.5, 287.5], ["M9", 187.5, 295.5],
  ["M9", 187.5, 329.5], ["M9", 187.5, 337.5], ["M9", 187.5, 345.5],
]

# The status field is eight bits wide, and its values (0 done, 1 rejected,
# 2 unknown) use bits 8 and 9 only.
[[allow]]
what = "constant_output"
names = ["rsp_data[10]", "rsp_data[11]", "rsp_data[12]", "rsp_data[13]", "rsp_data[14]", "rsp_data[15]"]
reason = "the response's status values 0 to 2 leave bits 15 to 10 of its eight-bit field at zero"

# Bits 63 to 32 and 127 to 96 of a command packet are reserved in every
# opcode and never read.
[[allow]]
what = "unread_input"
names = ["cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]", "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]", "cmd_data[127]"]
reason = "bits 63 to 32 and 127 to 96 of a command packet are reserved and not read by any opcode"

# SCH ties these outputs inside its layout, so its timing view gives them a
# constant and no clock, and the top sees them as unclocked sources.
[[crossing]]
scheme = "static"
from = ["u_sch.wr_strb", "u_sch.rgn_count[0]", "u_sch.rgn_count[6]", "u_sch.rgn_count[12]", "u_sch.rgn_count[18]"]
reason = "SCH ties wr_strb to all ones and bits 0, 6, 12 and 18 of rgn_count to zero (a slice's sector count is even), so they never change"

# Revision B's own targets, from the bench's spacing and alpha runs: the
# closest writes of one channel are exactly four cycles apart, and RGB10A2
# alpha averages at exactly a half were written and checked at both sample
# counts.
[[goal]]
figure = "bench_closest_channel_gap"
min = 4
max = 4

[[goal]]
figure = "bench_alpha_halves_4x"
min = 1

[[goal]]
figure = "bench_alpha_halves_8x"
min = 1
