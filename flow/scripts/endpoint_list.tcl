# Timed endpoints of venc and their exceptions

# Read the final layout at the aged slow corner, with the SRAMs' aged views
# as sign-off reads them
source flow/settings.tcl
set build [expr {[info exists ::env(ENDPOINT_BUILD)] ? $::env(ENDPOINT_BUILD) : "build"}]
set mode $::env(ENDPOINT_MODE)
set output $::env(ENDPOINT_OUT)
read_liberty $build/lib/aged/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name $sram_masters {
    read_liberty $build/lib/aged/${name}_TT_1p8V_25C.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach name $sram_masters {
    read_lef $build/lib/runtime/$name.lef
}
read_def $build/flow/9_final.def
puts "endpoint_list: $mode: read $build/flow/9_final.def"
read_spef $build/flow/9_final_slow.spef
puts "endpoint_list: $mode: read $build/flow/9_final_slow.spef"

# Hold back the path exceptions while the SDC is read, with the line of each
# The delay limits go in first, since they time paths that have no clock of
# their own (rst_n, scan_in), and every exception's reach is then found on
# paths that no false path has cut yet.
set exceptions {}
proc hold_back {command arguments} {
    global exceptions
    set site ""
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
            set site [file tail [dict get $frame file]]:[dict get $frame line]
            break
        }
    }
    lappend exceptions [list $command $site $arguments]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
    rename ::$command ::applied_$command
    proc ::$command {args} "hold_back $command \$args"
}
if {$mode eq "func"} {
    set ::env(TEST_PINS) held
}
set ::clock_tree_built 1
source constraints/venc_$mode.sdc
set_propagated_clock [all_clocks]
puts "endpoint_list: $mode: [llength $exceptions] path exceptions in the SDC"

# Apply the delay limits
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command in {set_max_delay set_min_delay}} {
        applied_$command {*}$arguments
    }
}

# Find the endpoints that each exception's own points reach
proc reached {arguments} {
    set points {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
            lappend points $word [lindex $arguments [incr at]]
        }
    }
    set pins {}
    foreach end [find_timing_paths -path_delay min_max -group_path_count 10000000 {*}$points] {
        dict set pins [get_full_name [$end pin]] 1
    }
    dict keys $pins
}
set taken {}
set counts {}
foreach exception $exceptions {
    lassign $exception command site arguments
    set pins [reached $arguments]
    lappend counts [list $site $command [llength $pins]]
    foreach pin $pins {
        dict lappend taken $pin $site
    }
    puts "endpoint_list: $mode: $site $command reaches [llength $pins] endpoints"
}

# Apply the false paths and multicycles
foreach exception $exceptions {
    lassign $exception command site arguments
    if {$command in {set_false_path set_multicycle_path}} {
        applied_$command {*}$arguments
    }
}

# Name the kind of check that ends a path
proc end_kind {end} {
    if {[$end is_gated_clock]} {
        return clock_gating
    } elseif {[$end is_output_delay]} {
        return output
    } elseif {[$end is_latch_check]} {
        return latch
    } elseif {[$end is_data_check]} {
        return data_check
    } elseif {[$end is_check]} {
        return [expr {[get_property [get_cells -of_objects [$end pin]] is_macro] ? "macro" : "register"}]
    } elseif {[$end is_path_delay]} {
        return path_delay
    }
    return other
}

# List every endpoint of a setup path with its kind, clocks and exceptions,
# and those that an exception reaches but no setup path times
set rows {}
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
    set pin [$end pin]
    set name [get_full_name $pin]
    set launch [get_property $end startpoint_clock]
    set launch [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}]
    set capture [$end target_clk]
    set capture [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]
    set kind [end_kind $end]
    if {[$end is_path_delay] && $kind ne "path_delay"} {
        append kind +path_delay
    }
    dict lappend rows $name "$kind $launch>$capture"
}
set file [open $output w]
puts $file "endpoint\tchecks\texceptions"
set excepted 0
foreach name [lsort -unique [concat [dict keys $rows] [dict keys $taken]]] {
    set sites [expr {[dict exists $taken $name] ? [join [lsort -unique [dict get $taken $name]] ,] : "-"}]
    set checks [expr {[dict exists $rows $name] ? [join [lsort -unique [dict get $rows $name]] ,] : "untimed"}]
    if {$sites ne "-" && $checks ne "untimed"} {
        incr excepted
    }
    puts $file "$name\t$checks\t$sites"
}
close $file
set reaches 0
foreach count $counts {
    incr reaches [lindex $count 2]
}
puts "endpoint_list: $mode: [dict size $rows] timed endpoints, $excepted reached by an exception, $reaches reaches counted over [llength $counts] exceptions, written to $output"
