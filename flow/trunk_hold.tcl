# Hold the routed trunk

# The router moves and narrows wired trunk nets to make way for other nets,
# also under dont_touch, but passes over special nets and routes others
# beside their wires. Around each detailed route the trunk nets are therefore
# made special, and given back to the timer and extraction after it.
#
# Beside a special net's wire the router keeps only the minimum spacing of a
# fixed wire, not the trunk rule's double spacing. While the trunk is held,
# a thin ring of obstruction is laid on met4 and met5 at the minimum spacing
# from every trunk shape, wires and via pads: another net then keeps the
# minimum spacing from the ring, and so more than twice the minimum from the
# trunk. The ring keeps the minimum spacing from every trunk shape and from
# the grid's straps, so that it is never counted against a fixed wire, and
# it is taken out again with the hold.

source flow/trunk_rule.tcl

namespace eval trunk_hold {
    # Depth of the ring, in database units (0.1 um)
    variable depth 100
    variable ring {}
}

# Metal of the trunk nets and of the grid on a layer, as two lists of rects
proc trunk_hold::layer_shapes {layer_name} {
    global trunk_nets
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set trunk {}
    foreach name $trunk_nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        foreach piece [trunk_rule::decode $wire] {
            foreach shape [trunk_rule::shapes $net $piece] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer eq $layer_name} {
                    lappend trunk [list $x1 $y1 $x2 $y2]
                }
            }
        }
    }
    set grid {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                lappend grid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [list $trunk $grid]
}

proc trunk_hold::union {rects} {
    set sets {}
    foreach rect $rects {
        lappend sets [odb::newSetFromRect {*}$rect]
    }
    return [odb::orSets $sets]
}

# Lay the ring on met4 and met5
proc trunk_hold::lay_ring {} {
    variable depth
    variable ring
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set trunk_rule::tech $tech
    set count 0
    foreach layer_name {met4 met5} {
        set layer [$tech findLayer $layer_name]
        set space [$layer getSpacing]
        lassign [layer_shapes $layer_name] trunk grid
        set metal [union $trunk]
        set outer [odb::bloatSet $metal [expr {$space + $depth}]]
        set inner [odb::orSet [odb::bloatSet $metal $space] [odb::bloatSet [union $grid] $space]]
        foreach rect [odb::getRectangles [odb::subtractSet $outer $inner]] {
            lappend ring [odb::dbObstruction_create $block $layer \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            incr count
        }
    }
    puts "trunk_hold: [llength $ring] ring obstructions laid on met4 and met5"
}

proc trunk_hold::lift_ring {} {
    variable ring
    foreach obstruction $ring {
        odb::dbObstruction_destroy $obstruction
    }
    set ring {}
}

proc hold_trunk {} {
    global trunk_nets
    set block [ord::get_db_block]
    foreach name $trunk_nets {
        [$block findNet $name] setSpecial
    }
    trunk_hold::lay_ring
    puts "trunk_hold: [llength $trunk_nets] trunk nets held"
}

proc release_trunk {} {
    global trunk_nets
    trunk_hold::lift_ring
    set block [ord::get_db_block]
    foreach name $trunk_nets {
        [$block findNet $name] clearSpecial
    }
}
