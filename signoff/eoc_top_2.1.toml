include = "signoff/eoc_top.limits.toml"
name = "eoc_top-2.1"
# The top's design file names the partition sources of 2.1 (make v2-src)
design = "build/v2.1/src/design.json"

# The top laid out from the synthesis of the 2.1 RTL, with the 2.1 partition inside it
# (make v2-top v2-views)
[files]
synth = "build/v2.1/eoc_top/1_synth.v"
def = "build/v2.1/eoc_top/6_final.def"
gds = "build/v2.1/eoc_top/eoc_top.gds"

# The new layout keeps the released die, core and pins
[frozen]
start = "build/metal/eoc_top/6_final.def"
keep = ["pins", "pin_order", "outline"]

# The specification's goal of 2.0 for the block, the four partitions with the top's own cells, at the
# typical corner on the bench's workload run
[[goal]]
figure = "power_mw"
max = 67.5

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
lef = "build/v2.1/eoc_partition/eoc_partition.lef"
gds = "build/v2.1/eoc_partition/eoc_partition.gds"
lib = { slow = "build/v2.1/eoc_partition/eoc_partition_slow.lib", typical = "build/v2.1/eoc_partition/eoc_partition_typ.lib", fast = "build/v2.1/eoc_partition/eoc_partition_fast.lib" }
report = "build/signoff-runs/partition-2.1/report.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Port budgets beside the specification's

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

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

[[crossing]]
scheme = "synchroniser"
stages = 3
from = ["u_ring.u_source.request", "u_ring.u_destination.acknowledge"]
reason = "the snapshot request and its acknowledge are toggles, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_source.payload"]
reason = "the snapshot index is held in clk_ring until the request toggle has crossed into clk_tdc"

[[crossing]]
scheme = "other"
from = ["u_ring.snapshot"]
to = ["u_ring.u_node.out_data", "u_ring.u_node.read_low"]
reason = "the ring node reads the snapshot word only once the acknowledge toggle has crossed back, and answers busy before; the word holds until the next snapshot request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_tdc_reset_sync.stage2", "u_ring_reset_sync.stage2"]
to = ["u_ring.u_source.u_reset_sync.stage1", "u_ring.u_destination.u_reset_sync.stage1"]
reason = "the synchronized clk_tdc and clk_ring resets reach the other side of the snapshot handshake through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["u_tdc_reset_sync.stage2", "u_ser_reset_sync.stage2", "u_ring_reset_sync.stage2"]
to = ["g_partition[*].u_partition.rst_*"]
reason = "a partition takes each synchronized reset into its own domain directly and into the others through two-flop synchronizers, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["col_req", "col_lead_phase", "col_trail_phase", "col_lead_gray_a", "col_lead_gray_b", "col_trail_gray_a", "col_trail_gray_b", "col_pixel"]
to = ["g_partition[*].u_partition.col_*"]
reason = "the column ports pass straight to the partitions, which synchronize col_req and capture the held data behind it, as the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_partition[*].u_partition.scan_in"]
reason = "the partitions' chains take scan_in only while scan_en is 1, so it carries nothing in functional mode"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_tdc_n", "rst_ser_n", "rst_ring_n"]
reason = "in shift the reset synchronizers pass the pins straight through, and the pins stay high while the chains shift"
