# Trunk nets routed again on a map of where the trunk's rule fits
#
# After the trunk route and its redraw (flow/trunk_rule.tcl), some trunk nets
# still have pieces longer than two rows at the minimum width or below met4.
# Most lie where many trunk nets meet, and met5 holds only two wires at the
# rule between two straps of the grid. Each such net is routed again by the
# router with every other trunk net held as it stands, on a map of
# obstructions laid for that route alone:
# - on met4 and met5, a ring at the minimum spacing around every other trunk
#   net and every strap of the grid, so that the router, which keeps the
#   minimum spacing from the ring, keeps more than the rule's spacing from
#   them;
# - on met2 and met3, all of the net's area but its cells and two rows round
#   them, so that the way below met4 stays short.
# A net's area holds its cells and its wire as first routed, which may pass
# round an SRAM, and a margin round them; the map covers that area only.
# Three passes differ in the margin and in whether met2 and met3 are closed
# (trunk_reroute::run). Nets
# whose areas do not meet are routed in one batch. A new route is kept only
# where the net's wire is whole, lies inside its area, keeps the rule's
# spacing on met4 and met5 from the other trunk nets and the grid, and has
# less wire off the rule in pieces longer than two rows than before;
# otherwise the old wire is written back. The map is taken out after each
# batch.
#
# trunk_reroute::run takes trunk_nets, trunk_route_options, flow_dir, and
# trunk_rule's reach and tech, which trunk_rule::run sets.

namespace eval trunk_reroute {
    # Depth of the ring, in database units (0.1 um)
    variable depth 100
    # Margin of a net's area round its cells, in database units, and whether
    # the map closes met2 and met3 away from the net's cells; set for each
    # pass by trunk_reroute::run
    variable margin 40000
    variable closed 1
    # Per net and layer: the other trunk nets' metal and the grid, grown by
    # the minimum spacing, and the same of their wire at the rule alone
    variable near_all
    variable near_rule
    # Per net: the area of its map, taken before its wire is taken out
    variable areas {}
}

# Length of a net's pieces longer than two rows that are off the rule
proc trunk_reroute::off_rule {pieces} {
    set total 0
    foreach piece $pieces {
        if {$piece eq "" || [lindex $piece 0] ne "seg"} continue
        set length [trunk_rule::length $piece]
        if {$length <= $trunk_rule::reach} continue
        lassign $piece - layer x1 y1 x2 y2 rule
        if {$layer in {met4 met5} && $rule} continue
        incr total $length
    }
    return $total
}

proc trunk_reroute::set_of {rects} {
    set sets {}
    foreach rect $rects {
        lappend sets [odb::newSetFromRect {*}$rect]
    }
    if {$sets eq {}} {
        return [odb::newSetFromRect 0 0 0 0]
    }
    return [odb::orSets $sets]
}

# The area that a net's route may take: its cells and its wire as routed
# first, which may pass round an SRAM, and the margin round them
proc trunk_reroute::area {net} {
    variable margin
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[$net getWire] ne "NULL"} {
        foreach piece [trunk_rule::decode [$net getWire]] {
            foreach shape [trunk_rule::shapes $net $piece] {
                lassign $shape - x1 y1 x2 y2
                lappend xs $x1 $x2
                lappend ys $y1 $y2
            }
        }
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc trunk_reroute::overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Metal of the other trunk nets on one layer: all of it, and the wire at the
# rule alone
proc trunk_reroute::trunk_metal {net layer_name} {
    global trunk_nets
    set block [ord::get_db_block]
    set all {}
    set rule {}
    foreach name $trunk_nets {
        set other [$block findNet $name]
        if {$name eq [$net getName] || [$other getWire] eq "NULL"} continue
        foreach piece [trunk_rule::decode [$other getWire]] {
            foreach shape [trunk_rule::shapes $other $piece] {
                if {[lindex $shape 0] ne $layer_name} continue
                lappend all [lrange $shape 1 4]
                if {[lindex $piece 0] eq "seg" && [lindex $piece end]} {
                    lappend rule [lrange $shape 1 4]
                }
            }
        }
    }
    return [list $all $rule]
}

proc trunk_reroute::grid_metal {layer_name} {
    set block [ord::get_db_block]
    set rects {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# Lay one net's map; returns the obstructions made
proc trunk_reroute::lay_map {net} {
    variable depth
    variable near_all
    variable near_rule
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set name [$net getName]
    variable areas
    set made {}
    if {![dict exists $areas $name]} {
        dict set areas $name [area $net]
    }
    set area_set [odb::newSetFromRect {*}[dict get $areas $name]]

    foreach layer_name {met4 met5} {
        set layer [$tech findLayer $layer_name]
        set space [$layer getSpacing]
        lassign [trunk_metal $net $layer_name] trunk rule
        set grid [grid_metal $layer_name]
        set metal [set_of [concat $trunk $grid]]
        dict set near_all $name $layer_name [odb::andSet [odb::bloatSet $metal $space] $area_set]
        dict set near_rule $name $layer_name \
            [odb::andSet [odb::bloatSet [set_of [concat $rule $grid]] $space] $area_set]
        set ring [odb::subtractSet [odb::bloatSet $metal [expr {$space + $depth}]] [odb::bloatSet $metal $space]]
        foreach rect [odb::getRectangles [odb::andSet $ring $area_set]] {
            lappend made [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }

    # Below met4, only the net's cells and two rows round them stay open, and
    # the other trunk nets' metal, which the map must not meet
    variable closed
    if {!$closed} {
        return $made
    }
    set open {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set reach $trunk_rule::reach
        lappend open [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set closed_set [odb::subtractSet $area_set [set_of $open]]
    foreach layer_name {met2 met3} {
        set layer [$tech findLayer $layer_name]
        set space [$layer getSpacing]
        lassign [trunk_metal $net $layer_name] trunk
        set layer_closed [odb::subtractSet $closed_set [odb::bloatSet [set_of $trunk] [expr {3 * $space}]]]
        foreach rect [odb::getRectangles $layer_closed] {
            lappend made [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $made
}

# Whether a net's new wire keeps the rule's spacing on met4 and met5: its wire
# at the rule from all other metal, and all its metal from the others' wire at
# the rule and the grid
proc trunk_reroute::spaced {net pieces} {
    variable near_all
    variable near_rule
    set tech [ord::get_db_tech]
    set name [$net getName]
    foreach piece $pieces {
        if {$piece eq ""} continue
        set at_rule [expr {[lindex $piece 0] eq "seg" && [lindex $piece end]}]
        foreach shape [trunk_rule::shapes $net $piece] {
            lassign $shape layer x1 y1 x2 y2
            if {$layer ni {met4 met5}} continue
            set space [[$tech findLayer $layer] getSpacing]
            set grown [odb::bloatSet [odb::newSetFromRect $x1 $y1 $x2 $y2] [expr {$space - 1}]]
            set against [expr {$at_rule ? [dict get $near_all $name $layer] : [dict get $near_rule $name $layer]}]
            if {[llength [odb::getRectangles [odb::andSet $grown $against]]]} {
                return 0
            }
        }
    }
    return 1
}

# Whether all of a net's metal lies inside the area of its map
proc trunk_reroute::inside {net pieces} {
    variable areas
    lassign [dict get $areas [$net getName]] ax1 ay1 ax2 ay2
    foreach piece $pieces {
        if {$piece eq ""} continue
        foreach shape [trunk_rule::shapes $net $piece] {
            lassign $shape - x1 y1 x2 y2
            if {$x1 < $ax1 || $y1 < $ay1 || $x2 > $ax2 || $y2 > $ay2} {
                return 0
            }
        }
    }
    return 1
}

# Nets whose areas do not meet, in batches
proc trunk_reroute::batches {names} {
    set block [ord::get_db_block]
    set batches {}
    foreach name $names {
        set box [area [$block findNet $name]]
        set placed 0
        for {set b 0} {$b < [llength $batches]} {incr b} {
            set free 1
            foreach other [lindex $batches $b] {
                if {[overlap $box [lindex $other 1]]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lset batches $b [concat [lindex $batches $b] [list [list $name $box]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend batches [list [list $name $box]]
        }
    }
    return $batches
}

# Route again each trunk net with wire off the rule. Pass 1 takes each net's
# cells and first wire with 40 um round them as its area and closes met2 and
# met3 there away from its cells; pass 2 takes 100 um; pass 3 takes 100 um and
# leaves met2 and met3 open, for nets whose pins the closed layers keep out of
# reach.
proc trunk_reroute::run {pass} {
    global trunk_nets trunk_route_options flow_dir
    variable margin
    variable closed
    set margin [expr {$pass == 1 ? 40000 : 100000}]
    set closed [expr {$pass < 3}]
    set block [ord::get_db_block]
    set todo {}
    foreach name $trunk_nets {
        if {[off_rule [trunk_rule::decode [[$block findNet $name] getWire]]] > 0} {
            lappend todo $name
        }
    }
    variable areas
    set areas [dict create]
    set batches [batches $todo]
    foreach batch $batches {
        foreach item $batch {
            dict set areas {*}$item
        }
    }
    puts "trunk_reroute: pass $pass, [llength $todo] nets off the rule, in [llength $batches] batches of nets apart"
    set kept 0
    set round 0
    foreach batch $batches {
        incr round
        set names [lmap item $batch {lindex $item 0}]
        set old [dict create]
        foreach name $names {
            dict set old $name [trunk_rule::decode [[$block findNet $name] getWire]]
        }
        foreach other $trunk_nets {
            if {$other ni $names} {
                [$block findNet $other] setSpecial
            }
        }
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        set made {}
        foreach name $names {
            lappend made {*}[lay_map [$block findNet $name]]
        }
        global_route -critical_nets_percentage 0
        detailed_route -verbose 1 -output_drc $flow_dir/reports/trunk_reroute_${pass}_$round.rpt {*}$trunk_route_options
        foreach obstruction $made {
            odb::dbObstruction_destroy $obstruction
        }
        foreach other $trunk_nets {
            if {$other ni $names} {
                [$block findNet $other] clearSpecial
            }
        }
        foreach name $names {
            set net [$block findNet $name]
            set old_off [off_rule [dict get $old $name]]
            set wire [$net getWire]
            set new {}
            if {$wire ne "NULL"} {
                set new [trunk_rule::decode $wire]
            }
            if {$new eq {}} {
                set verdict "not routed"
            } elseif {[trunk_rule::faults $net $new] > 0} {
                set verdict "not whole"
            } elseif {![inside $net $new]} {
                set verdict "left the area of its map"
            } elseif {![spaced $net $new]} {
                set verdict "off the rule's spacing"
            } elseif {[off_rule $new] >= $old_off} {
                set verdict "[expr {[off_rule $new] / 1000.0}] um off the rule"
            } else {
                set verdict ""
            }
            if {$verdict eq ""} {
                incr kept
                puts "trunk_reroute: $name routed again, [expr {$old_off / 1000.0}] um off the rule before, [expr {[off_rule $new] / 1000.0}] um after"
            } else {
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                odb::dbWire_create $net
                trunk_rule::encode $net [dict get $old $name]
                puts "trunk_reroute: $name kept as it was, [expr {$old_off / 1000.0}] um off the rule; routed again: $verdict"
            }
        }
    }
    puts "trunk_reroute: pass $pass, [llength $todo] nets tried, $kept routed again"
}
