# =============================================================================
# repeat_dump.tcl
# Database content in storage order, for comparing rebuilds
# =============================================================================

set odb  $::env(DUMP_ODB)
set dump $::env(DUMP_OUT)
if {![file readable $odb]} {
    puts "repeat_dump: cannot read $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set file  [open $dump w]

# Instances by id, as later stages walk them in this order
set insts 0
foreach inst [$block getInsts] {
    lassign [$inst getOrigin] x y
    puts $file [join [list inst [$inst getId] [$inst getName] [[$inst getMaster] getName] \
                          $x $y [$inst getOrient] [$inst getPlacementStatus]] \t]
    incr insts
}

# Nets by id, each with its pins by name
set nets 0
foreach net [$block getNets] {
    set pins [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    puts $file [join [list net [$net getId] [$net getName] [$net getSigType] \
                          [lsort $pins] [lsort $ports]] \t]
    incr nets
}
close $file

if {$insts == 0 || $nets == 0} {
    puts "repeat_dump: $odb holds $insts instances and $nets nets"
    exit 1
}
puts "repeat_dump: $odb: $insts instances, $nets nets"
