# =============================================================================
# clock_path.tcl
# Clock path to a clock net's first sink
# =============================================================================
# At SS in fast, from the project's root:
#   FLOW_LEVEL=thrasher_ed FLOW_KIT=build/kit FLOW_BUILD=OUT FLOW_THREADS=2 \
#   PROBE_DB=.../finish.odb PROBE_SPEF=.../SS.spef PROBE_NET=NAME \
#   openroad -no_init -no_splash -threads 2 -exit runs/probes/clock_path.tcl
source flow/open.tcl
set ::clock_tree_built 1
foreach name {PROBE_DB PROBE_SPEF PROBE_NET} {
    if {![info exists ::env($name)]} {
        puts "clock_path: give $name"
        exit 1
    }
}
read_db $::env(PROBE_DB)
read_libs SS
read_sdc constraints/thrasher_ed_fast.sdc
apply_layer_limits
read_spef $::env(PROBE_SPEF)
set net [get_nets -quiet $::env(PROBE_NET)]
if {$net eq ""} {
    puts "clock_path: no net $::env(PROBE_NET)"
    exit 1
}
set sink ""
foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
        set sink [get_full_name [get_cells -of_objects $pin]]
        break
    }
}
if {$sink eq ""} {
    puts "clock_path: $::env(PROBE_NET) has no sink"
    exit 1
}
puts "clock_path: sink $sink"
report_checks -path_delay max -to [get_pins $sink/D] -format full_clock_expanded -digits 1 \
    -fields {slew cap fanout}
