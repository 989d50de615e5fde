# =============================================================================
# handoff_compare.tcl
# Hand-off timing against the sign-off run
# =============================================================================

# Runs are given as mode:CORNER, and signoff is the top's sign-off output.
lassign $argv folder timing signoff runs
set top thrasher_ed

# Both sides time the same netlist, abstract, parasitics and constraints, so
# only the printed digits can set them apart.
set tolerance_ps 0.5

proc fail {message} {
    puts "handoff_compare: FAIL, $message"
    exit 1
}

proc read_file {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# The sign-off report must be the one that the hand-off was made beside
set report $signoff/report.json
set report_text [read_file $report]
if {![regexp -line "^signoff\\s+$top\\s+\\w+\\s+(\[0-9a-f\]{64})$" [read_file $folder/MANIFEST.txt] -> recorded]} {
    fail "the manifest records no sign-off report of $top"
}
if {[lindex [exec sha256sum $report] 0] ne $recorded} {
    fail "$report is not the sign-off report of this hand-off"
}

# =============================================================================
# Sign-off figures
# =============================================================================
# From the run's endpoint table: each endpoint with its worst path, a port
# figure where the path ends at an output or starts at an input. The worst
# setup and hold must equal the report's own figures.
proc signoff_figures {file} {
    set figures {}
    foreach line [split [read_file $file] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} {
            continue
        }
        if {[llength $fields] != 7} {
            fail "unread slack line in $file: $line"
        }
        lassign $fields - side role port slack end start
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set groups [list ${check}_all]
        if {$port eq "1"} {
            lappend groups ${check}_output
        }
        if {$start ne "" && [string first / $start] < 0} {
            lappend groups ${check}_input
        }
        set slack [expr {$slack * 1000.0}]
        foreach group $groups {
            if {![dict exists $figures $group] || $slack < [lindex [dict get $figures $group] 0]} {
                dict set figures $group [list $slack $start $end]
            }
        }
    }
    return $figures
}

set table [open $timing/compare.csv w]
puts $table "mode,corner,figure,signoff_ps,handoff_ps,difference_ps,result,handoff_path"
set misses 0
set worst 0.0
foreach run $runs {
    lassign [split $run :] mode corner
    set figures [signoff_figures $signoff/timing/$mode/$corner/sta.tsv]
    foreach check {setup hold} {
        set key ${check}_slack_${mode}_${corner}_ns
        if {![regexp "\"$key\": (-?\[0-9.eE+-\]+)" $report_text -> reported]} {
            fail "$report gives no $key"
        }
        if {![dict exists $figures ${check}_all]} {
            fail "no $check slack in the $mode $corner endpoint table"
        }
        if {abs([lindex [dict get $figures ${check}_all] 0] - 1000.0 * $reported) > 0.001} {
            fail "the $mode $corner endpoint table disagrees with the report's $key"
        }
    }

    set mine [file join $timing ${mode}_[string tolower $corner].csv]
    if {![file readable $mine]} {
        puts [format "handoff_compare: %-5s %-2s not timed" $mode $corner]
        incr misses
        continue
    }
    foreach line [split [string trim [read_file $mine]] \n] {
        lassign [split $line ,] - - group slack start end
        if {![dict exists $figures $group]} {
            fail "sign-off has no $group figure in $mode $corner"
        }
        set expected [lindex [dict get $figures $group] 0]
        set difference [expr {$slack - $expected}]
        set result [expr {abs($difference) <= $tolerance_ps ? "same" : "differs"}]
        if {$result ne "same"} {
            incr misses
        }
        set worst [expr {max($worst, abs($difference))}]
        puts $table [format "%s,%s,%s,%.3f,%.3f,%.3f,%s,%s to %s" $mode $corner $group $expected $slack \
            $difference $result $start $end]
        puts [format "handoff_compare: %-5s %-2s %-13s sign-off %9.3f  hand-off %9.3f ps  %s" \
            $mode $corner $group $expected $slack $result]
    }
}
close $table

if {$misses} {
    puts [format "handoff_compare: FAIL, %d figures differ from sign-off by more than %.1f ps or were not timed" \
        $misses $tolerance_ps]
    exit 1
}
puts [format "handoff_compare: PASS, every figure within %.1f ps of sign-off (largest difference %.3f ps)" \
    $tolerance_ps $worst]
