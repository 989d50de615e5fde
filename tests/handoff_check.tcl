# =============================================================================
# handoff_check.tcl
# Hand-off folder against its manifest
# =============================================================================

lassign $argv folder modes corners
set top   thrasher_ed
set block lane_group

proc fail {message} {
    puts "handoff_check: FAIL, $message"
    exit 1
}

set manifest $folder/MANIFEST.txt
if {![file readable $manifest]} {
    fail "no $manifest"
}

# =============================================================================
# Manifest
# =============================================================================
set listed {}
set header {}
set stream [open $manifest]
while {[gets $stream line] >= 0} {
    if {[regexp {^([0-9a-f]{64})\s+(\d+)\s+(\S+)$} $line -> sha size name]} {
        dict set listed $name [list $sha $size]
    } elseif {[regexp {^(commit|run|database|signoff)\s+(.+)$} $line -> key value]} {
        dict lappend header $key $value
    } elseif {$line ne "" && ![string match #* $line] && ![regexp {^(design|modes|corners|parasitics)\s} $line]} {
        fail "unread line in $manifest: $line"
    }
}
close $stream
foreach key {commit run database signoff} {
    if {![dict exists $header $key]} {
        fail "$manifest gives no $key"
    }
}

# =============================================================================
# Expected views
# =============================================================================
set expected [list $top.gds $block.gds $top.v $block.v ${top}_pg.v ${block}_pg.v \
                  $top.lef $block.lef ${top}_pins.csv ${block}_pins.csv ${top}_insertion.csv]
foreach corner $corners {
    set suffix [string tolower $corner]
    lappend expected ${top}_$suffix.spef ${block}_$suffix.spef ${block}_$suffix.lib
    foreach mode $modes {
        lappend expected ${top}_${mode}_$suffix.sdc ${top}_${mode}_$suffix.lib
    }
}

set missing {}
foreach name $expected {
    if {![dict exists $listed $name] || ![file exists $folder/$name]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    fail "[llength $missing] views missing: [join $missing {, }]"
}

# Every file present must be listed, and every listed file must match
set present [lsearch -all -inline -not -exact [glob -tails -directory $folder *] MANIFEST.txt]
foreach name $present {
    if {![dict exists $listed $name]} {
        fail "$name is not in the manifest"
    }
}
set changed {}
dict for {name entry} $listed {
    lassign $entry sha size
    if {![file exists $folder/$name]} {
        fail "$name is listed but missing"
    }
    if {[file size $folder/$name] != $size || [lindex [exec sha256sum $folder/$name] 0] ne $sha} {
        lappend changed $name
    }
}
if {[llength $changed]} {
    fail "[llength $changed] files differ from the manifest: [join $changed {, }]"
}

puts "handoff_check: [dict size $listed] files match the manifest of commit\
      [string range [dict get $header commit] 0 9], run [dict get $header run]"
