# =============================================================================
# clock_arrivals.tcl
# core_clk sink arrivals by unit and clock-pin slew at one stage, SS
# =============================================================================
# A probe, not a check: it reads a stage's database as it stands and prints
# the late arrival range of the core_clk sinks of each top unit, a
# partition's pin with the balancing's planned insertion of its own tree,
# and the clock nets whose slowest register or macro clock pin is over
# ARRIVALS_SLEW ps. Placement parasitics up to the tree stage, global-route
# parasitics at groute, and a SPEF (ARRIVALS_SPEF) on the final database,
# so that one stage's figures can be set beside another's. It stops on a
# stage it cannot read, and on a database with no core_clk sink.

source flow/open.tcl
set stage $::env(ARRIVALS_STAGE)
open_stage $stage SS
set ::clock_tree_built 1
read_sdc $out_dir/$stage.sdc
if {[info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) ne ""} {
    read_spef $::env(ARRIVALS_SPEF)
} elseif {$stage eq "groute"} {
    estimate_parasitics -global_routing
} elseif {$stage in {cts hold}} {
    estimate_parasitics -placement
} else {
    error "clock_arrivals: stage $stage needs ARRIVALS_SPEF"
}

set partitions [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $flow(blocks)} continue
    $inst getName}]
set pins [concat [all_registers -clock_pins] [get_pins -quiet [lmap p $partitions {string cat $p /core_clk}]]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $kit(macros)} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

# Units: the top instance a sink stands in, the pattern memory's data
# registers apart, macros and partitions by name
set count 0
foreach pin $pins {
    if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e6} {
        continue
    }
    set name [get_full_name $pin]
    set cell [lindex [split $name /] 0]
    if {$cell in $partitions} {
        set unit "$cell (pin + $cts(partition_insertion))"
        set time [expr {$time + $cts(partition_insertion)}]
    } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        set unit memories
    } elseif {[string match *pattern_data* $name]} {
        set unit u_pattern_memory.pattern_data
    } elseif {[string match scan_lockup_* $name]} {
        set unit lockups
    } else {
        regsub {\..*} $cell {} unit
    }
    incr count
    if {![info exists low($unit)] || $time < $low($unit)} {
        set low($unit) $time
    }
    if {![info exists high($unit)] || $time > $high($unit)} {
        set high($unit) $time
    }
}
if {$count == 0} {
    error "clock_arrivals: no core_clk sink on $stage"
}
puts [format "clock_arrivals: %s  %d core_clk sinks, late arrival at SS (ps)" $stage $count]
foreach unit [lsort [array names low]] {
    puts [format "clock_arrivals: %-36s %8.1f %8.1f" $unit $low($unit) $high($unit)]
}

# Clock nets by their slowest sink
set limit $::env(ARRIVALS_SLEW)
foreach pin $pins {
    set net [get_full_name [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    if {$slew ne "" && (![info exists worst($net)] || $slew > $worst($net))} {
        set worst($net) $slew
    }
}
set slow {}
foreach net [array names worst] {
    if {$worst($net) > $limit} {
        lappend slow [list $net $worst($net)]
    }
}
puts [format "clock_arrivals: %d clock nets with a sink over %g ps at SS" [llength $slow] $limit]
foreach entry [lsort -real -decreasing -index 1 $slow] {
    puts [format "clock_arrivals:   %-48s %6.1f" {*}$entry]
}
