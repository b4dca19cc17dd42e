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
read_verilog -sv cells.sv eoc_clock_gate.sv open_gate.sv
read_slang --ignore-assertions --top power_partition_tap eoc_sync.sv eoc_sync3.sv eoc_clock_mux.sv eoc_fifo_ram.sv eoc_walk_ram.sv eoc_gray_to_binary.sv eoc_phase_decode.sv eoc_edge_time.sv eoc_hit_buffer.sv eoc_column.sv eoc_pair.sv eoc_timebase.sv eoc_tdc_registers.sv eoc_stale_drops.sv eoc_read_side.sv eoc_ring_node.sv eoc_handshake_source.sv eoc_handshake_destination.sv eoc_ring_partition.sv eoc_partition.sv partition_tap.sv
chtype -set eoc_clock_gate_open t:eoc_clock_gate n:*u_pair.u_clock_gate %d
select -assert-count 5 t:eoc_clock_gate
cutpoint -blackbox
proof: read_verilog -sv -formal -DPASSED -DANY_STATE partition_banks.v gate_check.v
control: read_verilog -sv -formal -DPASSED -DANY_STATE -DCONTROL partition_banks.v gate_check.v
prep -top partition_banks
flatten
setundef -undriven -anyseq
opt_clean

[files]
open_gate.sv
gate_check.v
partition_tap.sv
partition_banks.v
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
