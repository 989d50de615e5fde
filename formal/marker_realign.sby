# =============================================================================
# marker_realign.sby
# Proof that align_control's marker realignment is unreachable
# =============================================================================

# Each lane task proves the control invariants and those of one physical
# lane, with the logical lanes that read it, by induction from reset, so the
# 16 tasks together cover every lane. The cover tasks show that the port
# assumptions leave the scenario open: start_cover and compare_cover from
# reset, deep_cover from any state that meets the invariants. COMPARE
# needs about 330 steps from reset, and compare_cover, stopped once at step
# 250 after an hour, is not part of make realign-proof. The deep task checks the cover
# condition for 10 cycles from such a state, and slow_lock repeats it with
# the lock status held back four cycles, one more than the margin, and
# must fail.
[tasks]
lane0 prove
lane1 prove
lane2 prove
lane3 prove
lane4 prove
lane5 prove
lane6 prove
lane7 prove
lane8 prove
lane9 prove
lane10 prove
lane11 prove
lane12 prove
lane13 prove
lane14 prove
lane15 prove
start_cover
compare_cover
deep_cover any_start
deep any_start
slow_lock any_start

[options]
prove: mode prove
prove: depth 1
start_cover: mode cover
start_cover: depth 80
compare_cover: mode cover
compare_cover: depth 400
deep_cover: mode cover
deep_cover: depth 12
deep: mode bmc
deep: depth 10
slow_lock: mode bmc
slow_lock: depth 10
~compare_cover: timeout 1800
compare_cover: timeout 14400

[engines]
smtbmc yices

[script]
~slow_lock: read_slang --ignore-assertions regfile_32x46.sv fakeregfile_32x46.v align_control.sv correlator.sv deskew_align.sv deskew_buffer.sv lane_crossbar.sv marker_monitor.sv marker_lock_path.sv marker_realign.sv --top marker_realign
slow_lock: read_slang --ignore-assertions regfile_32x46.sv fakeregfile_32x46.v align_control.sv correlator.sv deskew_align.sv deskew_buffer.sv lane_crossbar.sv marker_monitor.sv marker_slow_lock.sv marker_realign.sv --top marker_realign
~any_start:~compare_cover: read_verilog -formal -sv marker_realign_check.sv
compare_cover: read_verilog -formal -sv -DCOMPARE_COVER marker_realign_check.sv
any_start: read_verilog -formal -sv -DANY_START marker_realign_check.sv
lane0: chparam -set LANE 0 marker_realign_check
lane1: chparam -set LANE 1 marker_realign_check
lane2: chparam -set LANE 2 marker_realign_check
lane3: chparam -set LANE 3 marker_realign_check
lane4: chparam -set LANE 4 marker_realign_check
lane5: chparam -set LANE 5 marker_realign_check
lane6: chparam -set LANE 6 marker_realign_check
lane7: chparam -set LANE 7 marker_realign_check
lane8: chparam -set LANE 8 marker_realign_check
lane9: chparam -set LANE 9 marker_realign_check
lane10: chparam -set LANE 10 marker_realign_check
lane11: chparam -set LANE 11 marker_realign_check
lane12: chparam -set LANE 12 marker_realign_check
lane13: chparam -set LANE 13 marker_realign_check
lane14: chparam -set LANE 14 marker_realign_check
lane15: chparam -set LANE 15 marker_realign_check
prep -top marker_realign_check
flatten
any_start: setattr -unset init w:u_harness.*
memory_map
opt -fast
splitcells
opt_clean

[files]
rtl/common/regfile_32x46.sv
sim/fakeregfile_32x46.v
rtl/top/align_control.sv
rtl/top/correlator.sv
rtl/top/deskew_align.sv
rtl/top/deskew_buffer.sv
rtl/top/lane_crossbar.sv
formal/marker_monitor.sv
formal/marker_lock_path.sv
formal/marker_realign.sv
slow_lock: tests/cases/marker_slow_lock.sv
formal/marker_realign_check.sv
