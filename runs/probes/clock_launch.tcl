# =============================================================================
# clock_launch.tcl
# Late clock path to a register's clock pin, stage by stage
# =============================================================================
# At SS in fast, from the project's root, on the cts stage with placement
# parasitics (PROBE_STAGE=cts) or on a routed stage with a SPEF:
#   FLOW_LEVEL=thrasher_ed FLOW_KIT=build/kit FLOW_BUILD=build FLOW_THREADS=2 \
#   PROBE_STAGE=finish PROBE_SPEF=.../SS.spef PROBE_REG=NAME \
#   openroad -no_init -no_splash -threads 2 -exit runs/probes/clock_launch.tcl
# The path launched at the register shows its clock path with the late
# derate, each line giving the wire and cell delay up to that pin.
source flow/open.tcl
set ::clock_tree_built 1
set out_dir build/$::env(FLOW_LEVEL)
foreach name {PROBE_STAGE PROBE_REG} {
    if {![info exists ::env($name)]} {
        puts "clock_launch: give $name"
        exit 1
    }
}
if {$::env(PROBE_STAGE) eq "cts"} {
    open_stage cts SS
    estimate_parasitics -placement
} else {
    if {![info exists ::env(PROBE_SPEF)]} {
        puts "clock_launch: give PROBE_SPEF for a routed stage"
        exit 1
    }
    read_db $out_dir/$::env(PROBE_STAGE).odb
    read_libs SS
    read_sdc constraints/$::env(FLOW_LEVEL)_fast.sdc
    apply_layer_limits
    read_spef $::env(PROBE_SPEF)
}
set pin [get_pins -quiet $::env(PROBE_REG)/CLK]
if {$pin eq ""} {
    puts "clock_launch: no pin $::env(PROBE_REG)/CLK"
    exit 1
}
report_checks -path_delay max -from $pin -format full_clock_expanded -digits 1 -fields {slew cap fanout}
