# Chirchiq-RSV top level (rsv_top)
include = "signoff/rsv_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/rsv_top/results/asap7/rsv_top/base/1_2_yosys.v"
odb = "build/flow/rsv_top/results/asap7/rsv_top/base/6_final.odb"
gds = "build/flow/rsv_top/results/asap7/rsv_top/base/6_final.gds"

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

# Hardened partitions. Their views (LEF, a Liberty file a corner, GDS) are
# added once the partitions' flows write them; until then an early run takes
# them as black boxes with the ports of their RTL.
[[macro]]
name = "rsv_slc"

[[macro]]
name = "rsv_sch"
