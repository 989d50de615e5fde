# =============================================================================
# check_views_sdc.tcl
# Hand-off SDC against the team's constraints, one mode
# =============================================================================

set level     $::env(FLOW_LEVEL)
set mode      $::env(MODE)
set role      $::env(ROLE)
set views_dir $::env(VIEWS_DIR)
set sdc_dir   $::env(SDC_DIR)
set out_dir   $::env(OUT_DIR)
set spef      $views_dir/${level}_ss.spef
set reference $out_dir/${mode}_reference.txt

# Both sessions time the same netlist and parasitics at SS, so only the
# written values, rounded to 0.001 ps, can set them apart.
set tolerance_ps 0.5

# A run that could not read, link or annotate exits with 2, a mismatch with 1.
proc give_up {message} {
    global mode role
    puts "views_sdc: $mode $role cannot run: $message"
    exit 2
}

if {$role ni {reference handoff}} {
    give_up "ROLE is $role, not reference or handoff"
}

# A warning while the constraints are read means that one of them matches
# nothing in this netlist.
proc read_constraints {sdc} {
    if {![file readable $sdc]} {
        give_up "cannot read $sdc"
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        give_up "cannot read $sdc: $result"
    }
    if {[regexp -line -nocase {^\[?warning.*$} $text line]} {
        give_up "$sdc gives $line"
    }
}

# =============================================================================
# Reference, the team's constraints
# =============================================================================
# The level's database gives the macros, which the port budgets leave out of
# the mean clock arrival, as the views step does.
if {$role eq "reference"} {
    source flow/open.tcl
    if {![file readable $::env(VIEWS_DB)]} {
        give_up "cannot read database $::env(VIEWS_DB)"
    }
    if {[catch {read_db $::env(VIEWS_DB)} result]} {
        give_up "cannot read $::env(VIEWS_DB): $result"
    }
    if {[catch {read_libs SS} result]} {
        give_up "cannot read the SS libraries: $result"
    }
    set sdc $sdc_dir/${level}_$mode.sdc
}

# =============================================================================
# Hand-off, read alone
# =============================================================================
if {$role eq "handoff"} {
    source flow/kit.tcl
    source flow/settings/$level.tcl
    set libs [concat [kit_libs SS] [kit_macro_libs]]
    foreach block $flow(blocks) {
        lappend libs build/$block/${block}_ss.lib
    }
    foreach lib $libs {
        if {![file readable $lib] || [catch {read_liberty $lib} result]} {
            give_up "cannot read $lib"
        }
    }

    set netlist $views_dir/$level.v
    if {![file readable $netlist] || [catch {read_verilog $netlist} result]} {
        give_up "cannot read netlist $netlist"
    }
    if {[catch {link_design $level} result] || !$result} {
        give_up "$level does not link: $result"
    }

    # Sourcing any file would make the views depend on it
    set sdc $views_dir/${level}_$mode.sdc
    if {![file readable $sdc]} {
        give_up "no hand-off constraints $sdc"
    }
    set stream [open $sdc]
    set number 0
    set sources {}
    while {[gets $stream line] >= 0} {
        incr number
        if {[regexp {(^|[\[;])\s*source\s} $line]} {
            puts "views_sdc: $mode handoff $sdc line $number: [string trim $line]"
            lappend sources $number
        }
    }
    close $stream
    if {[llength $sources]} {
        puts "views_sdc: $mode FAIL, the hand-off constraints source other files (line [join $sources {, }])"
        exit 1
    }
}

# =============================================================================
# Parasitics and constraints
# =============================================================================
# A load set after the SPEF is timed wrongly until the SPEF is read again, so
# it is read before the constraints, for the clock arrivals, and after them.
if {![file readable $spef]} {
    give_up "cannot read SPEF $spef"
}
if {[catch {read_spef $spef} result] || !$result} {
    give_up "cannot annotate $spef: $result"
}
if {$role eq "reference"} {
    set ::clock_tree_built 1
}
read_constraints $sdc
if {[catch {read_spef $spef} result] || !$result} {
    give_up "cannot annotate $spef again: $result"
}

# =============================================================================
# Worst slack
# =============================================================================
# Overall, from the inputs and to the outputs, so that a port budget that
# does not set the worst path still shows. Slack is read at the ports, since
# a search from every input runs for hours in shift. A port held by case
# analysis reads 0 and is left out. So is a port that no path can pass: an
# input that drives nothing (the AXI address bits below the word) read
# -1233.5 ps in fast on run 29's top, and the forwarded clock's output
# -818.4 ps.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
set figures {}
foreach {check delay} {setup max hold min} {
    set worst none
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    lappend figures ${check}_all $worst

    foreach {group ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
        set worst none
        foreach port $ports {
            set name [get_full_name $port]
            if {[sta::pin_sim_logic_value [sta::find_pin $name]] ne "X" || $name in $clock_sources} {
                continue
            }
            set net [get_nets -quiet $name]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] == 0} {
                continue
            }
            set slack [get_property $port slack_$delay]
            if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "none" || $slack < $worst)} {
                set worst $slack
            }
        }
        lappend figures ${check}_$group $worst
    }
}
set figures [dict map {name worst} $figures {
    if {$worst ne "none"} {
        set worst [format %.3f $worst]
    }
    set worst
}]

# A mode without a timed path has lost its clocks
foreach name {setup_all hold_all} {
    if {[dict get $figures $name] eq "none"} {
        give_up "no $name path is timed"
    }
}

if {$role eq "reference"} {
    set stream [open $reference w]
    puts $stream $figures
    close $stream
    puts "views_sdc: $mode reference $figures"
    exit 0
}

# =============================================================================
# Comparison
# =============================================================================
if {![file readable $reference]} {
    give_up "no reference figures in $reference"
}
set stream [open $reference]
set expected [string trim [read $stream]]
close $stream

set table [open $out_dir/${mode}.csv w]
puts $table "mode,figure,reference_ps,handoff_ps,difference_ps,result"
set misses 0
foreach {name value} $figures {
    if {![dict exists $expected $name]} {
        give_up "figure $name missing from $reference"
    }
    set wanted [dict get $expected $name]
    if {$wanted eq "none" || $value eq "none"} {
        set difference [expr {$wanted eq $value ? "0" : "none"}]
        set result [expr {$wanted eq $value ? "same" : "differs"}]
    } else {
        set difference [format %.3f [expr {$value - $wanted}]]
        set result [expr {abs($difference) <= $tolerance_ps ? "same" : "differs"}]
    }
    if {$result ne "same"} {
        incr misses
    }
    puts $table "$mode,$name,$wanted,$value,$difference,$result"
    puts [format "views_sdc: %-6s %-14s reference %10s  hand-off %10s  %s" $mode $name $wanted $value $result]
}
close $table

if {$misses} {
    puts "views_sdc: $mode FAIL, $misses figures differ by more than $tolerance_ps ps"
    exit 1
}
puts "views_sdc: $mode PASS, every figure within $tolerance_ps ps"
