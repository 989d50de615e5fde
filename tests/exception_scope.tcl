# =============================================================================
# exception_scope.tcl
# Clocks and endpoints under each timing exception
# =============================================================================

set role      $::env(SCOPE_ROLE)
set scope_dir $::env(SCOPE_OUT)

# Paths per endpoint, in the first search and in the second, wider one
set endpoint_limit {16 256}

# A run that cannot read its inputs or write its result exits with 2.
proc give_up {message} {
    puts "exception_scope: cannot run: $message"
    exit 2
}

# Tab-separated file, the header first. A result file ends with a line
# that says it is complete.
proc read_rows {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "complete"} {
        error "$path is incomplete"
    }
    set header [split [lindex $lines 0] \t]
    set rows {}
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "$path has a line of [llength $fields] fields: $line"
        }
        set row {}
        foreach key $header value $fields {
            dict set row $key $value
        }
        lappend rows $row
    }
    return $rows
}

proc write_rows {path header rows} {
    set channel [open $path.tmp w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join [lmap key $header {dict get $row $key}] \t]
    }
    puts $channel complete
    close $channel
    file rename -force $path.tmp $path
}

# =============================================================================
# Table of one level, all modes
# =============================================================================
# Run in tclsh after every list and scope run. An exception fails where it
# covers no path, where its objects or its line were not found, or where a
# path that it covers runs from a clock to itself or between two clocks of
# one primary clock, unless its comment names the proof behind it.
if {$role eq "table"} {
    set level $::env(SCOPE_LEVEL)
    set modes $::env(SCOPE_MODES)

    source tests/rst.tcl

    set text [list "Exception scope of $level" [string repeat = [expr {19 + [string length $level]}]] {}]
    lappend text [paragraph "Each row gives the paths of one exception from one launch to one
        capture clock at SS, with the number of endpoints and of those whose paths still filled
        the search's wider limit of [lindex $endpoint_limit 1] per endpoint, where a further
        launch clock could be missed."]
    set failures {}
    set count 0
    foreach mode $modes {
        if {[catch {read_rows $scope_dir/$mode.list.tsv} exceptions]} {
            lappend failures "$mode: no exception list, $exceptions"
            continue
        }
        set table {}
        foreach exception $exceptions {
            incr count
            dict with exception {}
            set place $file:$line
            set reasons {}
            if {$problem ne "-"} {
                lappend reasons $problem
            }
            set timed [expr {![catch {read_rows $scope_dir/${mode}_$index.tsv} paths]}]
            if {!$timed} {
                lappend reasons "no scope result, $paths"
                set paths {}
            }
            set endpoints 0
            set rows {}
            foreach path $paths {
                set verdict pass
                set relation [dict get $path relation]
                if {$relation in {"same clock" "same source"}} {
                    if {$named eq "-"} {
                        set verdict FAIL
                        lappend reasons "[dict get $path check] [dict get $path launch] to\
                            [dict get $path capture] ($relation, [dict get $path endpoints] endpoints\
                            such as [dict get $path example]) without a named assertion or proof"
                    } else {
                        set verdict "named $named"
                    }
                }
                incr endpoints [dict get $path endpoints]
                lappend rows [list $place $command [dict get $path check] [dict get $path launch] \
                                  [dict get $path capture] [dict get $path endpoints] \
                                  [dict get $path at_limit] $verdict]
            }
            if {$problem eq "-" && $timed && $endpoints == 0} {
                lappend reasons "covers no path"
            }
            set whole [expr {$problem ne "-" || !$timed || $endpoints == 0}]
            if {![llength $rows]} {
                lappend rows [list $place $command $checks - - 0 0 FAIL]
            } elseif {$whole} {
                set rows [lmap row $rows {lreplace $row end end FAIL}]
            }
            if {[llength $reasons]} {
                lappend failures "$mode $place $command: [join $reasons {; }]"
            }
            lappend table {*}[lsort -index 2 [lsort -index 4 [lsort -index 3 $rows]]]
        }
        set title "Mode $mode"
        lappend text {} $title [string repeat - [string length $title]] {}
        lappend text [rst_table {Exception Command Check Launch Capture Endpoints "At limit" Verdict} $table]
    }

    set channel [open $scope_dir/exception_scope.rst w]
    puts $channel [join $text \n]
    close $channel
    puts [join $text \n]
    foreach failure $failures {
        puts "exception_scope: FAIL $failure"
    }
    if {[llength $failures]} {
        puts "exception_scope: $level FAIL, [llength $failures] failed items among $count exceptions in $modes"
        exit 1
    }
    puts "exception_scope: $level PASS, $count exceptions in $modes"
    exit 0
}

# =============================================================================
# Session
# =============================================================================
source flow/open.tcl
set mode   $::env(SCOPE_MODE)
set stage  $::env(SCOPE_STAGE)
set index  [expr {$role eq "scope" ? $::env(SCOPE_INDEX) : 0}]
set sdc    $::env(FLOW_SDC_DIR)/${level}_$mode.sdc
set ::clock_tree_built [expr {$stage ni {floorplan pdn place scan}}]

if {$role ni {list scope}} {
    give_up "SCOPE_ROLE is $role, not list, scope or table"
}
foreach path [list $out_dir/$stage.odb $sdc] {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}
if {[catch {read_db $out_dir/$stage.odb} result] || [catch {read_libs SS} result]} {
    give_up "cannot load $level $stage: $result"
}

# =============================================================================
# Recorded exceptions
# =============================================================================
# Each exception command is renamed and called through a recorder, which
# keeps its evaluated arguments and the file and line that called it. The
# scope run skips its own exception, so that the paths under it are timed.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
                        set_disable_timing set_clock_groups}
set calls {}
set generated {}

# File and line of the command being recorded. A sourced file gives both.
# A command in the mode file itself is evaluated by read_sdc, one command
# at a time, so its line is counted back from the line that read_sdc has
# reached. Any other caller is left unplaced.
proc source_line {} {
    set inner ""
    set outer ""
    for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        set caller [expr {[dict exists $frame proc] ? [dict get $frame proc] : ""}]
        if {[string match ::scope::* $caller]} {
            continue
        }
        if {[dict exists $frame file]} {
            return [list [dict get $frame file] [dict get $frame line]]
        }
        if {[dict get $frame type] ne "eval" || $caller ne "::sta::include_file"} {
            break
        }
        if {$inner eq ""} {
            set inner [dict get $frame line]
        }
        set outer [dict get $frame cmd]
    }
    if {$inner eq "" || ![info exists ::sta::include_line]} {
        return {}
    }
    set first [expr {$::sta::include_line - [regexp -all \n $outer]}]
    return [list [file normalize [info script]] [expr {$first + $inner - 1}]]
}

namespace eval scope {}
proc scope::record {command args} {
    global calls index
    lappend calls [dict create command $command args $args place [source_line]]
    if {[llength $calls] == $index} {
        return
    }
    set call [linsert $args 0 ::scope::real_$command]
    uplevel 1 $call
}

proc scope::generated_clock {args} {
    global generated
    lappend generated $args
    set call [linsert $args 0 ::scope::real_create_generated_clock]
    uplevel 1 $call
}

foreach command $exception_commands {
    rename ::$command ::scope::real_$command
    interp alias {} ::$command {} ::scope::record $command
}
rename ::create_generated_clock ::scope::real_create_generated_clock
interp alias {} ::create_generated_clock {} ::scope::generated_clock

if {[catch {read_sdc $sdc} result]} {
    give_up "cannot read $sdc: $result"
}
apply_layer_limits

# =============================================================================
# Arguments of one exception
# =============================================================================
set path_keys  {-from -rise_from -fall_from -to -rise_to -fall_to}
set thru_keys  {-through -rise_through -fall_through}
set value_keys [concat $path_keys $thru_keys -comment -name -group]

# Checks that the exception applies to, as OpenSTA reads its flags
proc exception_checks {command flags} {
    set setup [expr {"-setup" in $flags}]
    set hold  [expr {"-hold" in $flags}]
    switch $command {
        set_max_delay { return setup }
        set_min_delay { return hold }
        set_false_path - set_multicycle_path {
            if {$setup && !$hold} {
                return setup
            }
            if {$hold && !$setup} {
                return hold
            }
        }
    }
    return {setup hold}
}

# Keys and their values in order of appearance, flags, and positional words
proc split_arguments {arguments} {
    global value_keys
    set pairs {}
    set flags {}
    set words {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $value_keys} {
            lappend pairs [list $word [lindex $arguments [incr i]]]
        } elseif {[string match -* $word] && ![string is double $word]} {
            lappend flags $word
        } else {
            lappend words $word
        }
    }
    return [list $pairs $flags $words]
}

# Object names for the exception list, the first few of each key
proc object_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [expr {[sta::is_object $object] ? [get_full_name $object] : $object}]
    }
    set text [join [lrange $names 0 2] " "]
    if {[llength $names] > 3} {
        append text " and [expr {[llength $names] - 3}] more"
    }
    return $text
}

# =============================================================================
# Reasons named in the comments
# =============================================================================
# An exception between a clock and itself, or between two clocks of one
# primary clock, stands only where the comment block above it names an
# assertion label of the design's SystemVerilog (rtl, tb, formal, tests)
# or a make target whose recipe runs a proof (sby or eqy).
proc sv_files {folder} {
    set files [glob -nocomplain -directory $folder -type f *.sv]
    foreach child [glob -nocomplain -directory $folder -type d *] {
        lappend files {*}[sv_files $child]
    }
    return $files
}

set assertions {}
set sv_files [concat [sv_files rtl] [sv_files tb] [sv_files formal] [glob -nocomplain tests/*.sv]]
foreach path $sv_files {
    set channel [open $path]
    foreach {match label} [regexp -all -inline {\m([A-Za-z_]\w*)\s*:\s*assert\M} [read $channel]] {
        dict set assertions $label $path
    }
    close $channel
}
if {![dict size $assertions]} {
    give_up "no assertion label in [llength $sv_files] SystemVerilog files"
}

set proofs {}
foreach path [concat Makefile [glob -nocomplain mk/*.mk]] {
    set channel [open $path]
    set target ""
    foreach text [split [read $channel] \n] {
        if {[regexp {^([A-Za-z0-9_.-]+)\s*:([^=]|$)} $text -> name]} {
            set target $name
        } elseif {[string index $text 0] ne "\t"} {
            set target ""
        } elseif {$target ne "" && [regexp {\m(sby|eqy)\M} $text]} {
            dict set proofs $target $path
        }
    }
    close $channel
}

# Lines of each file, read once
proc file_lines {path} {
    global file_text
    if {![info exists file_text($path)]} {
        set channel [open $path]
        set file_text($path) [split [read $channel] \n]
        close $channel
    }
    return $file_text($path)
}

# The comment lines nearest above the command, across the lines of its own
# statement group but not across a blank line
proc comment_above {path line} {
    set lines [file_lines $path]
    set row [expr {$line - 2}]
    while {$row >= 0 && [string trim [lindex $lines $row]] ne "" &&
           ![string match #* [string trim [lindex $lines $row]]]} {
        incr row -1
    }
    set comment {}
    while {$row >= 0 && [string match #* [string trim [lindex $lines $row]]]} {
        set comment [linsert $comment 0 [lindex $lines $row]]
        incr row -1
    }
    return [join $comment \n]
}

proc named_reasons {comment} {
    global assertions proofs
    set named {}
    foreach word [regexp -all -inline {[A-Za-z_]\w*} $comment] {
        if {[dict exists $assertions $word] && $word ni $named} {
            lappend named $word
        }
    }
    foreach {match target} [regexp -all -inline {\mmake\s+([A-Za-z0-9_.-]+)} $comment] {
        if {[dict exists $proofs $target] && "make $target" ni $named} {
            lappend named "make $target"
        }
    }
    return $named
}

# =============================================================================
# Exception list
# =============================================================================
set here [file normalize [pwd]]
set exceptions {}
set position 0
foreach call $calls {
    incr position
    set command [dict get $call command]
    lassign [split_arguments [dict get $call args]] pairs flags words
    set problems {}

    lassign [dict get $call place] path line
    set file -
    if {$path eq "" || ![file readable $path]} {
        lappend problems "cannot be placed at a source line"
        set line -
    } else {
        set file [expr {[string first $here/ $path] == 0 ? [string range $path [string length $here/] end] : $path}]
        if {![regexp "\\m$command\\M" [lindex [file_lines $path] [expr {$line - 1}]]]} {
            lappend problems "line $line does not show $command"
        }
    }

    set scope {}
    foreach pair $pairs {
        lassign $pair key objects
        if {$key eq "-comment"} {
            continue
        }
        if {![llength $objects]} {
            lappend problems "$key is empty"
        }
        lappend scope "$key [object_names $objects]"
    }
    if {$command eq "set_disable_timing" && ![llength [lindex $words end]]} {
        lappend problems "no object to disable"
    }
    if {$command ni {set_disable_timing set_clock_groups} && ![llength $scope]} {
        lappend problems "no -from, -through or -to"
    }

    set named -
    if {$file ne "-"} {
        set found [named_reasons [comment_above $path $line]]
        if {[llength $found]} {
            set named [join $found ", "]
        }
    }
    lappend exceptions [dict create index $position file $file line $line command $command \
                            checks [join [exception_checks $command $flags] " "] named $named \
                            problem [expr {[llength $problems] ? [join $problems ", "] : "-"}] \
                            scope [expr {[llength $scope] ? [join $scope " "] : [join $words " "]}]]
}

set list_file $scope_dir/$mode.list.tsv
set list_header {index file line command checks named problem scope}
if {$role eq "list"} {
    write_rows $list_file $list_header $exceptions
    puts "exception_scope: $level $stage $mode, [llength $exceptions] exceptions"
    exit 0
}

# The scope run must have read the same exceptions as the list run.
if {[catch {read_rows $list_file} listed]} {
    give_up $listed
}
if {[llength $listed] != [llength $exceptions] || $index < 1 || $index > [llength $exceptions]} {
    give_up "exception $index of [llength $exceptions] read here, [llength $listed] listed"
}
foreach was $listed now $exceptions {
    foreach key {file line command} {
        if {[dict get $was $key] ne [dict get $now $key]} {
            give_up "exception [dict get $now index] reads [dict get $now $key] for $key, listed as [dict get $was $key]"
        }
    }
}

# =============================================================================
# Primary clock of every clock
# =============================================================================
# A generated clock follows its -master_clock, or else the clocks defined at
# or arriving at its -source pin, back to clocks defined by create_clock.
set masters [dict create]
foreach arguments $generated {
    lassign [split_arguments $arguments] pairs flags words
    set name ""
    set source {}
    set master {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        switch -- [lindex $arguments $i] {
            -name         { set name [lindex $arguments [incr i]] }
            -source       { set source [lindex $arguments [incr i]] }
            -master_clock { set master [lindex $arguments [incr i]] }
            default       {}
        }
    }
    if {$name eq ""} {
        set name [get_full_name [lindex $arguments end]]
    }
    set found {}
    foreach clock [get_clocks -quiet $master] {
        lappend found [get_name $clock]
    }
    if {![llength $found]} {
        foreach object $source {
            set pin_name [get_full_name $object]
            foreach clock [all_clocks] {
                if {$pin_name in [lmap pin [get_property $clock sources] {get_full_name $pin}] &&
                    [get_name $clock] ne $name} {
                    lappend found [get_name $clock]
                }
            }
            set pin [get_pins -quiet $pin_name]
            if {![llength $found] && [llength $pin]} {
                foreach clock [get_property $pin clocks] {
                    if {[get_name $clock] ne $name} {
                        lappend found [get_name $clock]
                    }
                }
            }
        }
    }
    dict set masters $name [lsort -unique $found]
}

proc primaries {clock {seen {}}} {
    global masters
    if {![dict exists $masters $clock]} {
        return [list $clock]
    }
    if {$clock in $seen || ![llength [dict get $masters $clock]]} {
        give_up "generated clock $clock has no master that reaches a primary clock"
    }
    set found {}
    foreach master [dict get $masters $clock] {
        lappend found {*}[primaries $master [concat $seen $clock]]
    }
    return [lsort -unique $found]
}

proc relation {launch capture} {
    if {$launch eq "none" || $capture eq "none"} {
        return unclocked
    }
    if {$launch eq $capture} {
        return "same clock"
    }
    foreach primary [primaries $launch] {
        if {$primary in [primaries $capture]} {
            return "same source"
        }
    }
    return apart
}

# =============================================================================
# Paths under the skipped exception
# =============================================================================
# Gated registers are timed in shift as sign-off times them
if {$mode eq "shift"} {
    time_gated_registers
}

# A search filtered by -from as the first timing query after that case
# analysis did not finish in half an hour in shift. A full update first
# takes about a second.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Unconstrained paths are asked for too, since a bound that starts at an
# unclocked port leaves its paths unconstrained once it is skipped. Such an
# end has no capture clock, which is then read at the endpoint's register.
# An endpoint that fills the first search's limit is searched again alone,
# through its own pin, with the wider limit.
set group_limit 1000000

proc clock_name {clock} {
    return [expr {$clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock]}]
}

proc register_clocks {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
        return none
    }
    set clocks {}
    foreach other [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other direction] eq "input" && [get_property $other is_clock]} {
            foreach clock [get_property $other clocks] {
                lappend clocks [get_name $clock]
            }
        }
    }
    return [expr {[llength $clocks] ? [lsort -unique $clocks] : "none"}]
}

# Path ends die with the next timing query, so each one's names are taken
# first. Gives {endpoint {launch capture ...}} and the endpoints that filled
# the limit.
proc search {delay path_arguments limit} {
    global group_limit
    set found [dict create]
    foreach end [find_timing_paths {*}$path_arguments -path_delay $delay -unconstrained \
                     -group_path_count $group_limit -endpoint_path_count $limit \
                     -unique_paths_to_endpoint] {
        dict lappend found [get_full_name [get_property $end endpoint]] \
            [list [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]]]
    }
    set full {}
    dict for {endpoint pairs} $found {
        if {[llength $pairs] >= $limit} {
            lappend full $endpoint
        }
    }
    return [list $found $full]
}

# Rows of {check launch capture endpoint full} for one check
proc path_ends {check rise_fall path_arguments} {
    global endpoint_limit
    lassign $endpoint_limit first wide
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    if {$rise_fall ne ""} {
        append delay _$rise_fall
    }
    lassign [search $delay $path_arguments $first] found full
    set still {}
    foreach endpoint $full {
        set object [get_pins -quiet $endpoint]
        if {![llength $object]} {
            set object [get_ports $endpoint]
        }
        lassign [search $delay [concat $path_arguments [list -through $object]] $wide] again more
        if {[dict exists $again $endpoint]} {
            dict set found $endpoint [dict get $again $endpoint]
        }
        if {![dict exists $again $endpoint] || $endpoint in $more} {
            lappend still $endpoint
        }
    }

    set ends {}
    dict for {endpoint pairs} $found {
        foreach pair [lsort -unique $pairs] {
            lassign $pair launch capture
            foreach clock [expr {$capture eq "none" ? [register_clocks $endpoint] : [list $capture]}] {
                lappend ends [list $check $launch $clock $endpoint [expr {$endpoint in $still}]]
            }
        }
    }
    return $ends
}

set exception [lindex $calls [expr {$index - 1}]]
set listed_row [lindex $listed [expr {$index - 1}]]
set command [dict get $exception command]
lassign [split_arguments [dict get $exception args]] pairs flags words
set rise_fall [expr {"-rise" in $flags ? "rise" : "-fall" in $flags ? "fall" : ""}]
set ends {}

if {[dict get $listed_row problem] ne "-"} {
    # The table fails the exception on its problem
} elseif {$command eq "set_clock_groups"} {
    # Every pair of clocks in two different groups, or in one group and
    # outside it where only one group is given
    set groups {}
    foreach pair $pairs {
        if {[lindex $pair 0] eq "-group"} {
            lappend groups [lmap clock [get_clocks [lindex $pair 1]] {get_name $clock}]
        }
    }
    if {[llength $groups] == 1} {
        set others {}
        foreach clock [all_clocks] {
            if {[get_name $clock] ni [lindex $groups 0]} {
                lappend others [get_name $clock]
            }
        }
        lappend groups $others
    }
    foreach first $groups {
        foreach second $groups {
            if {$first eq $second} {
                continue
            }
            foreach launch $first {
                foreach capture $second {
                    foreach check {setup hold} {
                        lappend ends {*}[path_ends $check "" \
                            [list -from [get_clocks $launch] -to [get_clocks $capture]]]
                    }
                }
            }
        }
    }
} elseif {$command eq "set_disable_timing"} {
    set objects [lindex $words end]
    set from_to {}
    foreach pair $pairs {
        lappend from_to {*}$pair
    }
    set through {}
    foreach object $objects {
        set type [sta::object_type $object]
        if {$type ni {Pin Port Instance}} {
            give_up "set_disable_timing on a $type is not scoped"
        }
        if {$type eq "Instance" && [llength $from_to]} {
            set name [get_full_name $object]
            set through [list -through [get_pins $name/[dict get $from_to -from]] \
                             -through [get_pins $name/[dict get $from_to -to]]]
            foreach check {setup hold} {
                lappend ends {*}[path_ends $check "" $through]
            }
        } else {
            lappend through $object
        }
    }
    if {![llength $from_to]} {
        foreach check {setup hold} {
            lappend ends {*}[path_ends $check "" [list -through $through]]
        }
    }
} else {
    set path_arguments {}
    foreach pair $pairs {
        if {[lindex $pair 0] ne "-comment"} {
            lappend path_arguments {*}$pair
        }
    }
    foreach check [dict get $listed_row checks] {
        lappend ends {*}[path_ends $check $rise_fall $path_arguments]
    }
}

# Endpoints by check, launch and capture clock
set classes [dict create]
foreach row $ends {
    lassign $row check launch capture endpoint full
    set key [list $check $launch $capture]
    dict set classes $key endpoints $endpoint 1
    if {$full} {
        dict set classes $key full $endpoint 1
    }
}
set rows {}
dict for {key class} $classes {
    lassign $key check launch capture
    set at_limit [expr {[dict exists $class full] ? [dict size [dict get $class full]] : 0}]
    lappend rows [dict create check $check launch $launch capture $capture \
                      relation [relation $launch $capture] \
                      endpoints [dict size [dict get $class endpoints]] at_limit $at_limit \
                      example [lindex [lsort [dict keys [dict get $class endpoints]]] 0]]
}
write_rows $scope_dir/${mode}_$index.tsv {check launch capture relation endpoints at_limit example} $rows
puts "exception_scope: $level $stage $mode exception $index ($command at\
    [dict get $listed_row file]:[dict get $listed_row line]), [llength $rows] clock pairs"
exit 0
