[tasks]
proof
control

[options]
mode prove
multiclock on
timeout 900
control: expect fail

[engines]
abc pdr

[script]
read_verilog -sv cells.sv eoc_clock_gate.sv
read_slang --ignore-assertions --top power_ser_write_tap eoc_sync.sv eoc_sync3.sv eoc_clock_mux.sv eoc_fifo_ram.sv eoc_walk_ram.sv eoc_gray_to_binary.sv eoc_phase_decode.sv eoc_edge_time.sv eoc_hit_buffer.sv eoc_column.sv eoc_pair.sv eoc_timebase.sv eoc_tdc_registers.sv eoc_stale_drops.sv eoc_read_side.sv eoc_ring_node.sv eoc_handshake_source.sv eoc_handshake_destination.sv eoc_ring_partition.sv eoc_partition.sv ser_write_tap.sv
cutpoint -blackbox
proof: read_verilog -sv -formal ser_write_hold.v
control: read_verilog -sv -formal -DCONTROL ser_write_hold.v
prep -top ser_write_hold
flatten
setundef -undriven -anyseq
opt_clean

[files]
ser_write_tap.sv
ser_write_hold.v
../cells.sv
../../rtl/eoc_sync.sv
../../rtl/eoc_sync3.sv
../../rtl/eoc_clock_gate.sv
../../rtl/eoc_clock_mux.sv
../../rtl/eoc_fifo_ram.sv
../../rtl/eoc_walk_ram.sv
../../rtl/eoc_gray_to_binary.sv
../../rtl/eoc_phase_decode.sv
../../rtl/eoc_edge_time.sv
../../rtl/eoc_hit_buffer.sv
../../rtl/eoc_column.sv
../../rtl/eoc_pair.sv
../../rtl/eoc_timebase.sv
../../rtl/eoc_tdc_registers.sv
../../rtl/eoc_stale_drops.sv
../../rtl/eoc_read_side.sv
../../rtl/eoc_ring_node.sv
../../rtl/eoc_handshake_source.sv
../../rtl/eoc_handshake_destination.sv
../../rtl/eoc_ring_partition.sv
../../rtl/eoc_partition.sv
