# =============================================================================
# lefs.tcl
# Prints the LEF files of one level
# =============================================================================

source flow/kit.tcl
source flow/settings/$::env(FLOW_LEVEL).tcl
set lefs [concat $kit(tech_lef) $kit(cell_lefs) [kit_macro_lefs]]
foreach block $flow(blocks) {
    lappend lefs build/$block/$block.lef
}
puts [join $lefs " "]
