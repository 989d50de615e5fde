# =============================================================================
# fifo_marker.sby
# Word stream and valid rules of the FIFO read side
# =============================================================================

# The read side's views of the write side are cut to free values, so the
# proof holds for any write side and any relation between the two clocks.
# The entries are cut as well, as a marker flag is only passed through.
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 40
timeout 1800

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions clock_gate.sv sync_cell.sv fifo_read_control.sv fifo_storage.sv fifo_write_control.sv lane_fifo.sv marker_monitor.sv fifo_marker.sv --top fifo_marker
read_verilog -formal -sv fifo_marker_check.sv
prep -top fifo_marker_check
flatten
cutpoint w:u_harness.u_fifo.restart_ack_sync w:u_harness.u_fifo.overflow_sync w:u_harness.u_fifo.write_pointer_gray_sync w:u_harness.u_fifo.read_data
opt_clean

[files]
formal/clock_gate.sv
rtl/common/sync_cell.sv
rtl/lane_group/fifo_read_control.sv
rtl/lane_group/fifo_storage.sv
rtl/lane_group/fifo_write_control.sv
rtl/lane_group/lane_fifo.sv
formal/marker_monitor.sv
formal/fifo_marker.sv
formal/fifo_marker_check.sv
