# =============================================================================
# lane_marker.sby
# Lock guarantees of one lane at its FIFO write
# =============================================================================

# The marker search and the check's accept decision are cut to free values,
# so the proof holds for any stream. The cover task reaches an anchored flag
# from reset. The first_flag task reaches a flag in the first cycle of a
# relock that misses the new frame phase, which is why the monitor anchors
# only from the second locked cycle. It needs 514 steps, about 13 minutes,
# and is not part of make realign-proof.
[tasks]
prove
cover
first_flag

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 300
first_flag: mode cover
first_flag: depth 600
timeout 1800

[engines]
smtbmc yices

[script]
read_slang --ignore-assertions clock_gate.sv bit_aligner.sv hunt_counter.sv lane_channel.sv lane_lock.sv lane_window.sv marker_check.sv marker_search.sv marker_write_monitor.sv lane_marker.sv --top lane_marker
~first_flag: read_verilog -formal -sv lane_marker_check.sv
first_flag: read_verilog -formal -sv -DFIRST_FLAG lane_marker_check.sv
prep -top lane_marker_check
flatten
cutpoint w:u_harness.u_channel.found w:u_harness.u_channel.found_multiple w:u_harness.u_channel.found_offset w:u_harness.u_channel.found_number w:u_harness.u_channel.check_accept
opt_clean

[files]
formal/clock_gate.sv
rtl/lane_group/bit_aligner.sv
rtl/lane_group/hunt_counter.sv
rtl/lane_group/lane_channel.sv
rtl/lane_group/lane_lock.sv
rtl/lane_group/lane_window.sv
rtl/lane_group/marker_check.sv
rtl/lane_group/marker_search.sv
formal/marker_write_monitor.sv
formal/lane_marker.sv
formal/lane_marker_check.sv
