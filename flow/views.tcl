# =============================================================================
# views.tcl
# Hand-off netlists, parasitics, constraints and pin order
# =============================================================================

source flow/open.tcl
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------
# The script runs itself once for each mode with VIEWS_MODE set, after the
# parasitics are written, because OpenSTA cannot drop one mode's SDC before
# the next is read. The mode's SDC is evaluated on the routed layout at SS,
# so that the port budgets name the register nearest the mean clock arrival
# as their reference pin and the written file needs no helper.
if {[info exists ::env(VIEWS_MODE)]} {
    set mode $::env(VIEWS_MODE)
    set sdc  $views_dir/${level}_$mode.sdc
    read_libs SS
    read_spef $views_dir/${level}_ss.spef
    set ::clock_tree_built 1
    read_sdc [file dirname $::env(FLOW_SDC)]/${level}_$mode.sdc
    write_sdc -no_timestamp -digits 3 $sdc.tmp

    set stream [open $sdc.tmp]
    set text [read $stream]
    close $stream

    # write_sdc names the SS library of a derated cell. Any library is
    # matched instead, so that the file reads at every corner.
    regsub -all {\[get_lib_cells \{[^/\}]+/} $text "\[get_lib_cells \{*/" text
    set rule [string repeat = 77]
    set stream [open $sdc w]
    puts $stream "# $rule\n# [file tail $sdc]\n# Hand-off constraints of mode $mode, from flow/views.tcl\n# $rule\n"
    puts $stream "# Port budgets count from a register clock pin of this layout (-reference_pin)."
    puts $stream "# Clocks must be propagated for them to hold.\n"
    puts -nonewline $stream $text
    close $stream
    file delete $sdc.tmp
    exit
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------
write_verilog $views_dir/$level.v
write_verilog -include_pwr_gnd $views_dir/${level}_pg.v

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# Signal pins by edge (south, east, north, west), each edge from its low
# coordinate up, then the supply pins, which cover the die.
set die [$block getDieArea]
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] == 0} {
        error "views.tcl: port [$bterm getName] has no pin shape"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [list [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [linsert $row 2 area]
        continue
    }
    set distance [dict create \
        south [expr {$y - [$die yMin]}] \
        east  [expr {[$die xMax] - $x}] \
        north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    set rank [lsearch {south east north west} $edge]
    set along [expr {$edge in {south north} ? $x : $y}]
    lappend rows [list $rank $along [linsert $row 2 $edge]]
}

set stream [open $views_dir/${level}_pins.csv w]
puts $stream "name,direction,edge,layer,x,y"
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    lassign [lindex $entry 2] name direction edge layer x y
    puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach row $supplies {
    lassign $row name direction edge layer x y
    puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The platform's rules hold one RC model, so the three corners' files carry
# the same parasitics under the names that the timing corners look for.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss tt ff} {
    set spef $views_dir/${level}_$corner.spef
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} {
        error "views.tcl: no parasitics written to $spef"
    }
}

# -----------------------------------------------------------------------------
# Constraints by mode
# -----------------------------------------------------------------------------
foreach mode {fast slow shift} {
    set log $views_dir/views_$mode.log
    if {[catch {exec env VIEWS_MODE=$mode openroad -no_init -no_splash -threads $::env(FLOW_THREADS) \
                    -exit -log $log flow/views.tcl >@ stdout 2>@ stderr} result]} {
        error "views.tcl: constraints of mode $mode not written ($result), see $log"
    }
    set sdc $views_dir/${level}_$mode.sdc
    if {![file exists $sdc] || [file size $sdc] == 0} {
        error "views.tcl: no constraints written to $sdc"
    }
}
