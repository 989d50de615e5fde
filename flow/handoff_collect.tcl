# =============================================================================
# handoff_collect.tcl
# Hand-off folder and its manifest
# =============================================================================

set step      [lindex $argv 0]
set folder    $::env(HANDOFF)
set work      $::env(HANDOFF_WORK)
set run       $::env(HANDOFF_RUN)
set modes     $::env(HANDOFF_MODES)
set corners   $::env(HANDOFF_CORNERS)
set signoff   $::env(HANDOFF_SIGNOFF)
set top       thrasher_ed
set block     lane_group

proc fail {message} {
    puts stderr "handoff: $message"
    exit 1
}

proc sha256 {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    return [lindex [exec sha256sum $file] 0]
}

proc report_text {level} {
    global signoff
    set file $signoff/$level/report.json
    if {![file readable $file]} {
        fail "no sign-off report $file"
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Sources of the hand-off, by level: the database, its GDS, the partition's
# abstract, the pin order of its views, and each file's name in the sign-off
# report's inputs (the paths that signoff/*.toml give)
set source(top,db)     $::env(HANDOFF_TOP_DB)
set source(top,gds)    $::env(HANDOFF_TOP_GDS)
set source(top,pins)   $::env(HANDOFF_TOP_VIEWS)/${top}_pins.csv
set source(top,views)  $::env(HANDOFF_TOP_VIEWS)/$top.v
set source(block,db)   $::env(HANDOFF_BLOCK_DB)
set source(block,gds)  $::env(HANDOFF_BLOCK_GDS)
set source(block,pins) $::env(HANDOFF_BLOCK_VIEWS)/${block}_pins.csv
set source(block,views) $::env(HANDOFF_BLOCK_VIEWS)/$block.v
set abstract           $::env(HANDOFF_ABSTRACT)

set judged [list \
    $top   build/$top/final.odb          $source(top,db) \
    $top   build/$top/final.gds          $source(top,gds) \
    $top   build/$block/final.gds        $source(block,gds) \
    $top   build/$block/$block.lef       $abstract/$block.lef]
foreach corner {ss tt ff} {
    lappend judged $top build/$block/${block}_$corner.lib $abstract/${block}_$corner.lib
}
lappend judged \
    $block build/$block/final.odb        $source(block,db) \
    $block build/$block/final.gds        $source(block,gds)

# =============================================================================
# Committed sources and the sign-off run
# =============================================================================
# Every file that the hand-off is made from must be committed as it stands,
# so that the manifest's commit rebuilds it.
if {$step eq "check"} {
    set sources $::env(HANDOFF_SOURCES)
    foreach file $sources {
        if {[catch {exec git ls-files --error-unmatch $file} result]} {
            fail "$file is not committed"
        }
    }
    set changed [exec git status --porcelain -- {*}$sources]
    if {$changed ne ""} {
        fail "uncommitted changes in the hand-off's sources:\n$changed"
    }

    # The database, GDS and abstract must be those that sign-off judged
    foreach {level key file} $judged {
        set text [report_text $level]
        if {![regexp "\"$key\": \"(\[0-9a-f\]{64})\"" $text -> judged_sha]} {
            fail "the $level sign-off report has no input $key"
        }
        if {[sha256 $file] ne $judged_sha} {
            fail "$file is not the $key that the $level sign-off run read"
        }
    }
    puts "handoff: sources committed and judged by the sign-off run"
    exit 0
}

# =============================================================================
# Collection
# =============================================================================
if {$step ne "collect"} {
    fail "unknown step $step"
}
file delete -force $folder
file mkdir $folder

# The views' pin order is taken only where their netlist is the database's
foreach level {top block} name [list $top $block] {
    if {[sha256 $source($level,views)] ne [sha256 $work/$name/$name.v]} {
        fail "$source($level,views) is not the netlist of $source($level,db); make views LEVEL=$name first"
    }
}

proc take {from name} {
    global folder
    if {![file readable $from] || [file size $from] == 0} {
        fail "no $from"
    }
    file copy $from $folder/$name
}

take $source(top,gds)   $top.gds
take $source(block,gds) $block.gds
foreach name [list $top $block] {
    take $work/$name/$name.v    $name.v
    take $work/$name/${name}_pg.v ${name}_pg.v
}
take $source(top,pins)   ${top}_pins.csv
take $source(block,pins) ${block}_pins.csv

# Parasitics as sign-off extracted them
foreach name [list $top $block] {
    foreach corner $corners {
        take $signoff/$name/parasitics/$corner.spef ${name}_[string tolower $corner].spef
    }
}

take $abstract/$block.lef $block.lef
take $work/$top/$top.lef  $top.lef
foreach corner $corners {
    set suffix [string tolower $corner]
    take $abstract/${block}_$suffix.lib ${block}_$suffix.lib
    foreach mode $modes {
        take $work/$top/${top}_${mode}_$suffix.lib ${top}_${mode}_$suffix.lib
        take $work/$top/${top}_${mode}_$suffix.sdc ${top}_${mode}_$suffix.sdc
    }
}

# Clock arrival at the reference registers, every mode and corner
set stream [open $folder/${top}_insertion.csv w]
puts $stream "mode,corner,clock,reference_pin,early_ps,late_ps"
foreach mode $modes {
    foreach corner $corners {
        set part $work/$top/${top}_${mode}_[string tolower $corner].insertion.csv
        if {![file readable $part] || [file size $part] == 0} {
            fail "no $part"
        }
        set part_stream [open $part]
        puts -nonewline $stream [read $part_stream]
        close $part_stream
    }
}
close $stream

# =============================================================================
# Manifest
# =============================================================================
set commit [exec git rev-parse HEAD]
set top_report   [report_text $top]
set block_report [report_text $block]
regexp {"verdict": "(\w+)"} $top_report -> top_verdict
regexp {"verdict": "(\w+)"} $block_report -> block_verdict

set rule [string repeat = 77]
set stream [open $folder/MANIFEST.txt w]
puts $stream "# $rule\n# MANIFEST.txt\n# Thrasher-ED hand-off, written by flow/handoff_collect.tcl\n# $rule\n"
puts $stream [format "%-12s %s" design "$top, partition $block in u_group0 to u_group3"]
puts $stream [format "%-12s %s" commit $commit]
puts $stream [format "%-12s %s" run $run]
puts $stream [format "%-12s %s" modes $modes]
puts $stream [format "%-12s %s" corners $corners]
puts $stream [format "%-12s %s" parasitics "sign-off extraction ($signoff/LEVEL/parasitics)"]
puts $stream [format "%-12s %s %s %s" signoff $top $top_verdict [sha256 $signoff/$top/report.json]]
puts $stream [format "%-12s %s %s %s" signoff $block $block_verdict [sha256 $signoff/$block/report.json]]
puts $stream [format "%-12s %s %s" database $top [sha256 $source(top,db)]]
puts $stream [format "%-12s %s %s" database $block [sha256 $source(block,db)]]
puts $stream ""
foreach file [lsort [glob -tails -directory $folder *]] {
    if {$file eq "MANIFEST.txt"} {
        continue
    }
    puts $stream [format "%s  %10d  %s" [sha256 $folder/$file] [file size $folder/$file] $file]
}
close $stream
puts "handoff: [llength [glob $folder/*]] files in $folder, commit [string range $commit 0 6], run $run"
