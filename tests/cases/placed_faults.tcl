# =============================================================================
# placed_faults.tcl
# Damaged copy of a placed level for the placement check
# =============================================================================
# Takes one cell off its supply; the caller adds a constraint that names a
# port the design does not have.

read_db $::env(ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} {
            $iterm disconnect
            break
        }
    }
    break
}
write_db $::env(ODB_BAD)
