# =============================================================================
# eco_hold_report.tcl
# Hold endpoints from a sign-off timing report
# =============================================================================

# Pin endpoints whose slack in the report is under the margin (ps), in
# report order. A report that cannot be read whole stops the caller, since
# an endpoint lost in it would go without its hold cell.
proc signoff_short_endpoints {report margin} {
    if {![file readable $report]} {
        error "cannot read the hold report $report"
    }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file

    set names {}
    set paths 0
    set in_path 0
    set number 0
    foreach line $lines {
        incr number

        # Between paths
        if {!$in_path} {
            if {[regexp {^Startpoint: } $line]} {
                set in_path 1
                set start $number
                set last {}
                set endpoint {}
                incr paths
            } elseif {[string trim $line] ne "" && ![regexp {^No paths found\.$} $line]
                      && ![regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\] } $line]} {
                error "unparsed line $number of $report, where a path should start: $line"
            }
            continue
        }

        # Within a path
        if {[regexp {^Startpoint: } $line]} {
            error "the path at line $start of $report has no slack line"
        } elseif {[regexp {^\s+[-0-9.]+\s+data arrival time} $line]} {
            if {$endpoint eq ""} {
                set endpoint $last
            }
        } elseif {[regexp {^\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[v^]\s+(\S+)\s+\(} $line -> pin]} {
            set last $pin
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            if {$endpoint eq ""} {
                error "no endpoint ahead of a slack line in $report"
            }
            if {$slack * 1000.0 < $margin} {
                if {[string first / $endpoint] >= 0} {
                    lappend names $endpoint
                } else {
                    puts "ECO: output port $endpoint within the hold margin is left alone"
                }
            }
            set in_path 0
        }
    }
    if {$in_path} {
        error "the path at line $start of $report has no slack line"
    }
    if {$paths == 0} {
        error "no path in $report"
    }
    return $names
}
