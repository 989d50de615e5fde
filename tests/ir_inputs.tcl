# =============================================================================
# ir_inputs.tcl
# Limits, feed points and resistances of the IR checks
# =============================================================================

# The sourcing script sets check_name, which leads every line it prints.
proc fail {message} {
    global check_name
    puts "$check_name: FAIL: $message"
    exit 1
}

proc read_lines {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    return $lines
}

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------
proc read_limits {path} {
    global budget_pct macro_mw
    foreach line [read_lines $path] {
        if {[regexp {^ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} {
            set budget_pct $value
        }
        if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
            set macro_mw($master) $value
        }
    }
    if {![info exists budget_pct] || [array size macro_mw] == 0} {
        fail "no ir_drop_pct or macro_mw in $path"
    }
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------
proc read_feed_points {path} {
    global points
    set net ""
    foreach line [read_lines $path] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} {
            continue
        }
        if {[regexp {^sources\.(\w+)\s*=\s*\[$} $line -> net]} {
            set points($net) {}
        } elseif {[regexp {^\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?$} $line -> layer x y] && $net ne ""} {
            lappend points($net) [list $layer $x $y]
        } elseif {$line eq "\]"} {
            set net ""
        } else {
            fail "unread line in $path: $line"
        }
    }
    foreach net {VDD VSS} {
        if {![info exists points($net)] || [llength $points($net)] == 0} {
            fail "no feed point for $net in $path"
        }
    }
}

# Every point must lie on a wire of its own net, since the solver would
# quietly move it to the nearest node.
proc write_feed_points {block net voltage path} {
    global points check_name
    set dbu [$block getDbUnitsPerMicron]
    set wires {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend wires [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set stream [open $path w]
    set missed 0
    foreach point $points($net) {
        lassign $point layer x y
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set size 0
        foreach wire $wires {
            lassign $wire on x0 y0 x1 y1
            if {$on eq $layer && $x0 <= $px && $px <= $x1 && $y0 <= $py && $py <= $y1} {
                set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
                break
            }
        }
        if {$size == 0} {
            puts "$check_name: $net point $point lies on no $layer wire of $net"
            incr missed
            continue
        }
        puts $stream [format "%.3f, %.3f, %.3f, %g" $x $y $size $voltage]
    }
    close $stream
    if {$missed > 0} {
        fail "$missed feed points of $net lie on no wire of $net"
    }
}

# -----------------------------------------------------------------------------
# Resistance
# -----------------------------------------------------------------------------
# The kit's figures, in kOhm per um of minimum-width wire and kOhm per cut,
# go into the database as Ohm per square and per cut, rounded to the
# milliohm as sign-off states them. The kit stops at M7 and V8, so each
# layer above takes the figure of the last one of its kind (M7 for M8, M9
# and Pad, V8 for V9), again as sign-off does. A layer missing between two
# of the kit's is an error.
proc set_kit_resistance {tech rc_file} {
    set dbu [$tech getDbUnitsPerMicron]
    foreach line [read_lines $rc_file] {
        if {![regexp {^set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
            continue
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || $layer eq "" || ![string is double -strict $kohms] || $kohms <= 0} {
            fail "unread line in $rc_file: $line"
        }
        set kit_kohms($name) $kohms
    }

    set figures {}
    foreach layer [$tech getLayers] {
        set type [$layer getType]
        if {$type ni {ROUTING CUT}} {
            continue
        }
        set name [$layer getName]
        if {[info exists kit_kohms($name)]} {
            if {[info exists gap($type)]} {
                fail "no resistance for $gap($type) in $rc_file"
            }
            set ohms [expr {$kit_kohms($name) * 1e3}]
            if {$type eq "ROUTING"} {
                set ohms [expr {$ohms * [$layer getWidth] / double($dbu)}]
            }
            set last($type) [format %.3f $ohms]
        } elseif {![info exists last($type)]} {
            continue
        } elseif {![info exists gap($type)]} {
            set gap($type) $name
        }
        $layer setResistance $last($type)
        lappend figures "$name $last($type)"
    }
    foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
        if {[$tech findLayer $name] eq "NULL" || [[$tech findLayer $name] getResistance] <= 0} {
            fail "no resistance for $name in $rc_file"
        }
    }
    return "Ohm per square or cut: [join $figures {, }]"
}
