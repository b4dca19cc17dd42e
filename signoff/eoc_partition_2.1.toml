include = "signoff/eoc_partition.limits.toml"
name = "eoc_partition-2.1"
# The sources of 2.1 and their design file are made by make v2-src from eco/*.patch, eco/v1.2/*.patch,
# eco/v1.3/*.patch, eco/v2.0/*.patch and eco/v2.1/*.patch
design = "build/v2.1/src/designs/eoc_partition.json"

# Laid out from the synthesis of the 2.1 RTL (make v2-partition v2-views)
[files]
synth = "build/v2.1/eoc_partition/1_synth.v"
def = "build/v2.1/eoc_partition/6_final.def"
gds = "build/v2.1/eoc_partition/eoc_partition.gds"

# The new layout keeps the released die, core and pins, so that it drops into the 1.3 top's place
[frozen]
start = "build/metal/eoc_partition/6_final.def"
keep = ["pins", "pin_order", "outline"]

# The specification's goal of 2.0 at the typical corner on the bench's workload run
[[goal]]
figure = "power_mw"
max = 13.9

# The flow builds on the kit's own technology and cell LEFs, not the platform's copies
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes

[[mode]]
name = "func"
sdc = ["constraints/eoc_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eoc_partition.shift.sdc"]

# SRAMs

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Port budgets
# The column, Gray and ring budgets are the top's, since those pins face the same neighbours, and the
# pass-through's are the top's with 0.5 ns kept for the top's buffer and wire to its edges.
# The readout and event budgets split the cycle with the top's registers.

[[timing.port]]
name = ["gray_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["bm_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_tdc_n"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["rd_*", "rst_ser_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]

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
scheme = "synchroniser"
from = ["col_req"]
to = ["g_pair[*].u_pair.g_column[*].u_column.u_request_sync.stage1"]
reason = "the periphery's request is a level that toggles once per hit, taken through two flops"

[[crossing]]
scheme = "qualified"
from = ["col_lead_phase", "col_trail_phase", "col_lead_gray_a", "col_lead_gray_b", "col_trail_gray_a", "col_trail_gray_b", "col_pixel"]
reason = "the periphery holds the column data from 1 ns before the request until col_ack toggles, and the pair gate that captures it at E3 opens from the synchronized request"

[[crossing]]
scheme = "synchroniser"
stages = 2
from = ["u_ring.u_tdc_destination.acknowledge", "u_ring.u_ser_destination.acknowledge"]
to = ["u_ring.u_tdc_acknowledge_sync.stage1", "u_ring.u_ser_acknowledge_sync.stage1"]
reason = "a two-flop synchronizer beside each handshake's own three-flop one sees a copy's acknowledge no later than the handshake frees, so READBACK holds the copy before another transfer to that domain starts"

[[crossing]]
scheme = "synchroniser"
stages = 3
from = ["g_pair[*].u_pair.write_gray", "g_pair[*].u_pair.read_gray", "u_timebase.mark_toggle", "u_timebase.gray_a", "u_read_side.stale_count", "u_read_side.clearing", "u_ring.u_tdc_source.request", "u_ring.u_ser_source.request", "u_ring.u_tdc_destination.acknowledge", "u_ring.u_ser_destination.acknowledge"]
reason = "Gray pointers and counts, toggles and status levels, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_pair[*].u_pair.g_column[*].u_column.mask", "u_tdc_registers.split_low", "u_tdc_registers.split_high", "u_read_side.age_limit", "u_read_side.walk_copy"]
to = ["u_ring.readback"]
reason = "a snapshot reads its register as it stands while the register's handshake is busy, when no write can reach it, and READBACK loads only until the copy's acknowledge has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_tdc_source.payload", "u_ring.u_ser_source.payload", "g_pair[*].u_pair.mark_pointer"]
reason = "ring writes and FIFO marks are held in their own clock and taken only after their toggle has crossed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_tdc_n"]
to = ["u_tdc_reset_sync.stage1", "u_ring.u_tdc_source.u_reset_sync.stage1"]
reason = "the clk_tdc reset reaches the read side and the ring node through two-flop synchronizers and flushes their side of each crossing"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ser_n"]
to = ["u_ser_reset_sync.stage1", "u_ring.u_ser_source.u_reset_sync.stage1"]
reason = "the clk_ser reset reaches the write sides and the ring node through two-flop synchronizers and flushes their side of each crossing"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_ring.u_tdc_destination.u_reset_sync.stage1", "u_ring.u_ser_destination.u_reset_sync.stage1"]
reason = "the clk_ring reset reaches both handshake destinations through two-flop synchronizers and clears their side"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_tdc_n", "rst_ser_n", "rst_ring_n"]
reason = "in shift the top passes its reset pins straight through, and they stay high while the chains shift"

[[crossing]]
scheme = "other"
from = ["rst_ser_n", "rst_ring_n"]
to = ["g_pair[*].u_pair.g_column[*].u_column.col_ack"]
reason = "col_ack clears only while all three resets are low together, as at power-up, so a reset of one domain never reaches it"
