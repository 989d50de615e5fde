# =============================================================================
# clock_axi_root.tcl
# Netlist copy with the AXI gate and divider at the root
# =============================================================================

# Branch "root" moves the gate and the renamed divider onto the core_clk
# root, the test mux output. Branch "pll" moves the gate alone onto the
# clk_a pin's net, where scan_clk never reaches it.
lassign $argv source target branch
set file [open $source]
set text [read $file]
close $file

set gate      u_axi_clock.u_gate.u_icg
set divider   u_axi_clock.divider_reg
set renamed   u_axi_clock.divider_moved_reg

proc quoted {name} {
    return [regsub -all {[][\\.*+?^$(){}|]} $name {\\&}]
}

# Span of an instance's statement, from its escaped name to the semicolon
proc statement {text instance} {
    if {![regexp -indices "\\\\[quoted $instance] +\\(\[^;\]*\\);" $text span]} {
        puts stderr "clock_axi_root: no instance $instance"
        exit 1
    }
    return $span
}

proc move_clock {text instance net} {
    lassign [statement $text $instance] first last
    set body [string range $text $first $last]
    if {[regsub {\.CLK\(\s*(\\\S+\s|[^\s)]+)\s*\)} $body ".CLK($net)" body] != 1} {
        puts stderr "clock_axi_root: no CLK pin on $instance"
        exit 1
    }
    return [string replace $text $first $last $body]
}

if {$branch eq "pll"} {
    set text [move_clock $text $gate clk_a]
    set moved "$gate moved onto clk_a"
} else {
    set mux u_clock_control.u_test_mux.u_mux
    lassign [statement $text $mux] first last
    if {![regexp {\.Y\(\s*(\\\S+\s|[^\s)]+)\s*\)} [string range $text $first $last] -> net]} {
        puts stderr "clock_axi_root: no output net on $mux"
        exit 1
    }
    set text [move_clock $text $gate $net]
    set text [move_clock $text $divider $net]
    lassign [statement $text $divider] first last
    set text [string replace $text $first [expr {$first + [string length $divider]}] "\\$renamed"]
    set moved "$gate and $divider (now $renamed) moved onto [string trim $net]"
}

set file [open $target w]
puts -nonewline $file $text
close $file
puts "clock_axi_root: $moved"
