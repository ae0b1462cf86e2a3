# Router violations of venc, routed again

# Route again the nets that the last detailed route left with violations
# The router can end a round with a violation that its own iterations did not
# clear, such as a spacing at an SRAM pin. The wires of the nets that the
# round's report names, and of the pins within 15 um of each violation, are
# taken out, trunk nets aside, and the router routes them again on the
# round's global routes; the first report is kept beside the new one.
proc mend_violations {name} {
    global flow_dir trunk_nets
    set report $flow_dir/reports/${name}_drc.rpt
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set boxes {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ?([-0-9.]+)\) - \(([-0-9.]+), ?([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    # With them go the nets of every pin within 15 um of a violation, such as
    # the SRAM's pins beside the one whose way in broke the spacing, so that
    # the router can take other ways into those pins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach box $boxes {
        lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
        set reach [expr {15 * $dbu}]
        foreach inst [$block getInsts] {
            set ibox [$inst getBBox]
            if {[$ibox xMax] < $x1 - $reach || [$ibox xMin] > $x2 + $reach || [$ibox yMax] < $y1 - $reach || [$ibox yMin] > $y2 + $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x1 - $reach || [$pin xMin] > $x2 + $reach || [$pin yMax] < $y1 - $reach || [$pin yMin] > $y2 + $reach} continue
                lappend nets [$net getName]
            }
        }
    }
    set taken {}
    foreach name_net [lsort -unique $nets] {
        set net [$block findNet $name_net]
        if {$net eq "NULL"} {
            error "eco: net $name_net of $report not found"
        }
        if {$name_net in $trunk_nets || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend taken $name_net
    }
    puts "eco: $name left [regexp -all {violation type} $text] router violations; [llength $taken] nets routed again: $taken"
    if {![llength $taken]} {
        return
    }
    file rename -force $report $flow_dir/reports/${name}_first_drc.rpt
    hold_trunk
    detailed_route -output_drc $report -verbose 1
    release_trunk

    # Close the layer of each violation that is left over its box, and route
    # its nets again
    # On run f2 two long repair nets over u_bs_ram1 shared one met5 track
    # after the route, after a new route of both and after three more calls
    # of the router: each time their global routes met in one gcell, where
    # the router found no second track. Closed there, the layer leaves one
    # of them to take another way.
    set file [open $report]
    set text [read $file]
    close $file
    set left [regexp -all {violation type} $text]
    puts "eco: $name has $left router violations after the first mend"
    if {!$left} {
        return
    }
    set closed {}
    set again {}
    foreach {- x1 y1 x2 y2 layer_name} [regexp -all -inline {bbox = \(([-0-9.]+), ?([-0-9.]+)\) - \(([-0-9.]+), ?([-0-9.]+)\) on Layer (\S+)} $text] {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        lappend closed [odb::dbObstruction_create $block $layer \
            [expr {round(($x1 - 0.5) * $dbu)}] [expr {round(($y1 - 0.5) * $dbu)}] [expr {round(($x2 + 0.5) * $dbu)}] [expr {round(($y2 + 0.5) * $dbu)}]]
    }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source] && [string range $source 4 end] ni $trunk_nets} {
                    lappend again [string range $source 4 end]
                }
            }
        }
    }
    foreach name_net [lsort -unique $again] {
        set net [$block findNet $name_net]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    file rename -force $report $flow_dir/reports/${name}_second_drc.rpt
    hold_trunk
    detailed_route -output_drc $report -verbose 1
    release_trunk
    foreach obstruction $closed {
        odb::dbObstruction_destroy $obstruction
    }
    set file [open $report]
    set left [regexp -all {violation type} [read $file]]
    close $file
    puts "eco: $name has $left router violations with [llength $closed] places closed"
}
