# =============================================================================
# handoff_timing.tcl
# In-place timing of the hand-off folder
# =============================================================================

set mode     $::env(MODE)
set corner   $::env(CORNER)
set folder   $::env(HANDOFF_DIR)
set out_dir  $::env(OUT_DIR)
set top      thrasher_ed
set block    lane_group
set suffix   [string tolower $corner]
set tag      ${mode}_$suffix

# A run that could not read, link or annotate exits with 2.
proc give_up {message} {
    global mode corner
    puts "handoff_timing: $mode $corner cannot run: $message"
    exit 2
}

proc need {file} {
    if {![file readable $file]} {
        give_up "no $file"
    }
    return $file
}

# A warning while a file is read means that part of it matched nothing.
proc read_quietly {command file} {
    sta::redirect_string_begin
    set failed [catch {$command $file} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        give_up "cannot read $file: $result"
    }
    if {[regexp -line -nocase {^\[?warning.*$} $text line]} {
        give_up "$file gives $line"
    }
    return $result
}

# =============================================================================
# Libraries
# =============================================================================
# Kit views from the platform, with the clock gates as the hand-off read
# them (see flow/handoff.tcl), and the partition's abstract from the folder
source flow/kit.tcl
suppress_msg 1212
foreach lib [concat [kit_libs $corner] [kit_macro_libs]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(HANDOFF_KIT)/[file tail $lib]
    }
    if {[catch {read_liberty [need $lib]} result]} {
        give_up "cannot read $lib: $result"
    }
}
read_quietly read_liberty [need $folder/${block}_$suffix.lib]

# =============================================================================
# Netlist and link
# =============================================================================
if {[catch {read_verilog [need $folder/$top.v]} result]} {
    give_up "cannot read $folder/$top.v: $result"
}
if {[catch {link_design $top} result] || !$result} {
    give_up "$top does not link: $result"
}

# Tap, filler and decap cells have no timing view. Any other cell without
# one is a broken link.
set physical_only {TAPCELL_ASAP7_75t_L FILLER* DECAP*}
set unlinked {}
foreach instance [get_cells *] {
    if {[get_property $instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [get_property $instance ref_name]
    set known 0
    foreach pattern $physical_only {
        set known [expr {$known || [string match $pattern $cell]}]
    }
    if {!$known} {
        lappend unlinked "[get_full_name $instance] ($cell)"
    }
}
if {[llength $unlinked]} {
    give_up "[llength $unlinked] instances have no timing view, such as [lrange $unlinked 0 4]"
}

# Each partition must be the abstract's cell
foreach partition {u_group0 u_group1 u_group2 u_group3} {
    set instance [get_cells -quiet $partition]
    if {[llength $instance] != 1 || [get_property $instance ref_name] ne $block} {
        give_up "$partition is not a $block instance"
    }
    set library [get_name [get_property [get_property $instance liberty_cell] library]]
    if {$library ne "${block}_$suffix"} {
        give_up "$partition is timed by library $library, not ${block}_$suffix"
    }
}

# =============================================================================
# Parasitics
# =============================================================================
# Every net with a load must be annotated. A SPEF of another netlist names
# nets that this one lacks, which read_quietly turns into a failure.
set spef [need $folder/${top}_$suffix.spef]
read_quietly read_spef $spef

with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> found]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    give_up "no counts in report_parasitic_annotation"
}
set unannotated {}
set listing 0
foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set listing 1
        continue
    }
    if {[regexp {^Found \d+ partially} $line]} {
        set listing 0
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                       || [llength [get_ports -quiet -of_objects $net]])} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] || $partial} {
    give_up "$spef leaves [llength $unannotated] loaded drivers and $partial partly unannotated,\
             such as [lrange $unannotated 0 4]"
}

# =============================================================================
# Constraints
# =============================================================================
# The SPEF is read again after the constraints, since a load set after it
# is timed wrongly until then.
set sdc [need $folder/${top}_${mode}_$suffix.sdc]
read_quietly read_sdc $sdc
read_quietly read_spef $spef

# Analysis as the sign-off run sets it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    give_up "$sdc defines no clock"
}
puts "handoff_timing: $mode $corner clocks [join $clocks {, }]"

# =============================================================================
# Worst slack
# =============================================================================
# Each endpoint is taken with its worst path. A path that ends at an output
# is a port figure, and so is one that starts at an input.
set figures {}
foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000000]
    if {![llength $paths]} {
        give_up "no $check path is timed"
    }
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        set end [$path pin]
        set start [get_property $path startpoint]
        set groups [list ${check}_all]
        if {[$end is_top_level_port]} {
            lappend groups ${check}_output
        }
        if {[$start is_top_level_port]} {
            lappend groups ${check}_input
        }
        foreach group $groups {
            if {![dict exists $figures $group] || $slack < [lindex [dict get $figures $group] 0]} {
                dict set figures $group [list $slack [get_full_name $start] [get_full_name $end]]
            }
        }
    }
}

set stream [open $out_dir/$tag.csv w]
foreach group {setup_all setup_input setup_output hold_all hold_input hold_output} {
    if {![dict exists $figures $group]} {
        give_up "no path for $group"
    }
    lassign [dict get $figures $group] slack start end
    puts $stream [format "%s,%s,%s,%.3f,%s,%s" $mode $corner $group $slack $start $end]
    puts [format "handoff_timing: %-5s %-2s %-13s %9.3f ps  %s to %s" $mode $corner $group $slack $start $end]
}
close $stream

# =============================================================================
# Slack at every port
# =============================================================================
# For the wrapper check. OpenSTA gives a finite slack even at an input that
# reaches no endpoint (the unread address bits), so such a port is left out,
# as is one held by case analysis.
set stream [open $out_dir/${tag}_ports.csv w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]] ne "X"} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set reached [get_fanout -from $port -endpoints_only -flat]
    } else {
        set reached [get_fanin -to $port -startpoints_only -flat]
    }
    if {![llength $reached]} {
        continue
    }
    set row [list $mode $corner [get_full_name $port]]
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e9 ? [format %.3f $slack] : "none"}]
    }
    puts $stream [join $row ,]
}
close $stream
exit 0
