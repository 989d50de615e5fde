# =============================================================================
# synth.tcl
# Yosys synthesis of one level to ASAP7 cells
# =============================================================================

yosys -import

set level   $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_BUILD)
source flow/kit.tcl
source flow/settings/$level.tcl

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
set cell_libs  [kit_libs SS]
set macro_libs [kit_macro_libs]
read_liberty -lib {*}$cell_libs {*}$macro_libs

set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
set stat_args $lib_args
foreach lib $macro_libs {
    lappend stat_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit(dont_use) {
    lappend dont_use_args -dont_use $pattern
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set sources $::env(FLOW_SOURCES)
set slang_args [list --top $synth(top) --ignore-assertions -D SYNTHESIS]
foreach module $synth(blackboxes) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$sources
hierarchy -check -top $synth(top)

# Blackboxes carry the module's defaults and genvars as parameters, which
# the netlist must not repeat.
foreach module $synth(blackboxes) {
    set cells [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
        setparam -unset $name t:$module
    }
}

# Kit cells that the wrappers instantiate are kept as written.
setattr -set keep 1 t:*_ASAP7_75t_*

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------
# The adder cells (FAx1, HAxp5) are slow at SS, so adders stay in generic
# gates and go to ABC with the rest.
synth -top $synth(top) -flatten -noabc -run :fine \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $synth(top) -flatten -noabc -run fine:check

# Register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DFFE*}
opt_clean -purge

# -----------------------------------------------------------------------------
# Technology mapping
# -----------------------------------------------------------------------------
dfflibmap -liberty [kit_seq_lib SS] {*}$dont_use_args
opt

setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth(abc_driver)"
puts $handle "set_load $synth(abc_load_ff)"
close $handle
abc -D $synth(abc_delay_ps) -constr $constraints {*}$lib_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------
tee -o $out_dir/synth_check.txt check -mapped -assert
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
