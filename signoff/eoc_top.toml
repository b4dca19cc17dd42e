include = "signoff/eoc_top.limits.toml"
design = "design.json"

[files]
synth = "build/eoc_top/1_synth.v"
def = "build/eoc_top/3_place.def"

# The flow builds on the kit's own technology and cell LEFs, not the platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/eoc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_top.shift.sdc"]

# Partitions and their SRAMs

[[macro]]
name = "eoc_partition"
lef = "build/eoc_partition/eoc_partition.lef"
gds = "build/eoc_partition/eoc_partition.gds"
lib = { slow = "build/eoc_partition/eoc_partition_slow.lib", typical = "build/eoc_partition/eoc_partition_typ.lib", fast = "build/eoc_partition/eoc_partition_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Port budgets beside the specification's

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the chain across a change of clock root"

# Crossings

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_tdc_n", "rst_ser_n", "rst_ring_n"]
to = ["u_tdc_reset_sync.stage*", "u_ser_reset_sync.stage*", "u_ring_reset_sync.stage*"]
reason = "each reset pin is asserted asynchronously and released on the second edge of its own clock"
