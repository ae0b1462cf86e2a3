# Trunk ECO of venc: the last pieces off the trunk's rule, mended locally
#
# After the trunk route, its redraw and tidy (flow/trunk_rule.tcl) and the
# routes on maps (flow/trunk_reroute.tcl), a few trunk pieces may still lie
# below met4 or at the minimum width for more than two rows, and a few places
# may keep less than the rule's spacing between trunk metal and other trunk
# metal or a strap, mostly where a tap's input and output meet on met5 at one
# height. Each net with such pieces or places is mended here at them alone,
# with every other trunk net held (a place counts as a piece of no length):
# - A piece's pin is the pin of its net nearest one of its ends, within
#   pin_reach. A piece with no pin so near lies where several trunk nets
#   crowd: its pins are the inputs on its net, and the cells whose input on
#   that net fails the site test move, which spreads the node.
# - The site test (trunk_eco::site_columns): each trunk pin of the cell
#   needs a met4 track over the pin, or a short jog beside it, whose column
#   at the rule keeps the rule's spacing from the straps and from every
#   other trunk net's met4 within a row of the pin, and over which the end of
#   a met5 wire at the rule keeps the rule's spacing from every other trunk
#   net's met5 and the met5 straps. The cell's pins of different trunk nets
#   take columns own_pitch apart, so that input and output can both leave on
#   met5 at one height.
# - A piece below met4 that crosses one met4 strap may instead move the
#   cells whose inputs lie across the strap from the net's driver to the
#   nearest site on the driver's side that passes the test (one variant).
# - A cell whose site fails the test moves to the nearest site that passes,
#   clear of fixed cells, of the other trunk cells by two sites and of the
#   SRAMs, and is held FIRM while the cells round it are legalized. Every
#   other trunk cell is FIRM from the tree stage and stays where it is.
# - The trunk nets that reach a moved cell, and the piece's own net, lose
#   their wire and are routed again with every other trunk net held as
#   special, from met2 up, on the route maps of flow/trunk_reroute.tcl, and
#   in some variants each pin gets its column (met4 closed round the pin but
#   for the column that the test chose) or an output keeps off its input's
#   met5 height. Then the redraw and its tidy run again.
# - A try is kept only if every net routed again is whole, keeps the rule's
#   spacing as the trunk report counts it, and the count of pieces falls with
#   no piece on a net that had none; otherwise the cells go back to where
#   they stood and every trunk wire to what it was, and the next variant is
#   tried (trunk_eco::run lists them). Passes over the nets repeat while the
#   count falls, up to max_passes. Each move, each try and each pass's count
#   are logged, and written to reports/trunk_eco.txt.
#
# trunk_eco::run takes trunk_nets, trunk_route_options and flow_dir, and
# needs trunk_rule and trunk_reroute loaded and trunk_rule::run called once.

namespace eval trunk_eco {
    variable max_passes 3
    # Distances in database units (0.001 um)
    variable pin_reach 15000
    variable search_rows 8
    variable search_sites 120
    variable padding_sites 2
    # A column may stand this far beside a narrow pin, joined by a short jog
    variable jog 1400
    # A column's centre keeps this far from a met4 strap's centre, as at the
    # tree stage (flow/trunk_sites.tcl)
    variable strap_clearance 2800
    # Columns of a cell's input and output stand this far apart: the rule's
    # met5 width and spacing, so that both may leave on met5 at one height
    variable own_pitch 6400
    # Where a cell's input and output are both trunk nets, the output keeps
    # off met5 this far round the pins' height beside the cell, so that it
    # leaves on another met5 height than the input: half the rule's width,
    # its spacing and the via's met5 pad
    variable band_y 5600
    variable band_x 8000
    # Reach of the keep-out round each SRAM pin in a net's route map
    variable macro_pin_reach 3000
    # Height of the column that the test holds clear, each way from the pin
    variable column_reach 2720
    # Half width of the window round a pin where the route's map closes
    # met4 but for the pin's column
    variable window_x 5000
    variable window_y 3000
    # Clearance of moved cells from the SRAMs, or the smaller one for a cell
    # that already stood nearer
    variable macro_clearance 50000
    variable macro_near 5000
    # Rule figures, read at run time
    variable rule
    # Binned metal: per layer and bin, a list of {x1 y1 x2 y2 owner}
    variable bin 10000
    variable index
    variable straps4 {}
    variable log {}
}

proc trunk_eco::say {line} {
    variable log
    puts "trunk_eco: $line"
    lappend log $line
}

proc trunk_eco::um {value} {
    return [format %.2f [expr {$value / 1000.0}]]
}

# Index the trunk nets' met4 and met5 metal and the grid's straps
proc trunk_eco::build_index {} {
    global trunk_nets
    variable index
    variable bin
    variable straps4
    array unset index
    set block [ord::get_db_block]
    foreach name $trunk_nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach piece [trunk_rule::decode $wire] {
            set at_rule [expr {[lindex $piece 0] eq "seg" && [lindex $piece end]}]
            foreach shape [trunk_rule::shapes $net $piece] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer in {met4 met5}} {
                    add $layer $x1 $y1 $x2 $y2 $name $at_rule
                }
            }
        }
    }
    set straps4 {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {met4 met5}} continue
                add $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap
                if {$layer eq "met4" && [$box getDY] > 100000} {
                    lappend straps4 [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
    }
    set straps4 [lsort -integer -unique $straps4]
}

proc trunk_eco::add {layer x1 y1 x2 y2 owner {at_rule 0}} {
    variable index
    variable bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            lappend index($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $owner $at_rule]
        }
    }
}

# The first metal on a layer that overlaps a rectangle, other than that of
# the nets excluded, as {owner x1 y1 x2 y2}, or empty
proc trunk_eco::blocker {layer x1 y1 x2 y2 exclude} {
    variable index
    variable bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {![info exists index($layer,$bx,$by)]} continue
            foreach shape $index($layer,$bx,$by) {
                lassign $shape ox1 oy1 ox2 oy2 owner
                if {$owner in $exclude} continue
                if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
                    return [list $owner $ox1 $oy1 $ox2 $oy2]
                }
            }
        }
    }
    return ""
}

# Whether a met4 column at x over a pin at height y passes: the straps, the
# other trunk nets' met4 and, at the end of a met5 wire at the rule over it, their met5 and the met5
# straps. Returns empty, or what stands in the way.
proc trunk_eco::column_fails {x y exclude} {
    variable rule
    variable straps4
    variable strap_clearance
    variable column_reach
    set at [lsearch -sorted -integer -bisect $straps4 $x]
    foreach i [list $at [expr {$at + 1}]] {
        if {$i >= 0 && $i < [llength $straps4] && abs($x - [lindex $straps4 $i]) < $strap_clearance} {
            return "met4 strap at x [um [lindex $straps4 $i]]"
        }
    }
    set half4 [expr {[dict get $rule met4 width] / 2 + [dict get $rule met4 spacing]}]
    set found [blocker met4 [expr {$x - $half4}] [expr {$y - $column_reach}] [expr {$x + $half4}] [expr {$y + $column_reach}] $exclude]
    if {$found ne ""} {
        return "met4 of [lindex $found 0]"
    }
    set half5 [expr {[dict get $rule met5 width] / 2 + [dict get $rule met5 spacing]}]
    set found [blocker met5 [expr {$x - $half5}] [expr {$y - $half5}] [expr {$x + $half5}] [expr {$y + $half5}] $exclude]
    if {$found ne ""} {
        return "met5 of [lindex $found 0]"
    }
    return ""
}

# Places where the named nets' metal on met4 and met5 and other metal come
# nearer than the rule's spacing, where either is a trunk wire at the rule:
# the pairs that the trunk report counts, other nets' metal being the other
# trunk nets and the grid at this stage. Returns a list of places.
proc trunk_eco::spacing_faults {names} {
    variable index
    variable bin
    variable rule
    build_index
    set block [ord::get_db_block]
    set places {}
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach piece [trunk_rule::decode $wire] {
            set at_rule [expr {[lindex $piece 0] eq "seg" && [lindex $piece end]}]
            foreach shape [trunk_rule::shapes $net $piece] {
                lassign $shape layer x1 y1 x2 y2
                if {$layer ni {met4 met5}} continue
                set space [dict get $rule $layer spacing]
                for {set bx [expr {($x1 - $space) / $bin}]} {$bx <= ($x2 + $space) / $bin} {incr bx} {
                    for {set by [expr {($y1 - $space) / $bin}]} {$by <= ($y2 + $space) / $bin} {incr by} {
                        if {![info exists index($layer,$bx,$by)]} continue
                        foreach other $index($layer,$bx,$by) {
                            lassign $other ox1 oy1 ox2 oy2 owner other_rule
                            if {$owner eq $name || !($at_rule || $other_rule)} continue
                            set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
                            set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
                            if {$dx * $dx + $dy * $dy < $space * $space} {
                                lappend places "$name and $owner on $layer at ([um [expr {max($x1, $ox1)}]], [um [expr {max($y1, $oy1)}]])"
                            }
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $places]
}

# The site test: columns for each trunk pin of a cell at a site, as a list of
# {net x y}, or a list {fail REASON}. Pins are {net px1 px2 py} relative to
# the cell's origin in the row's orientation.
proc trunk_eco::site_columns {x0 y0 pins exclude} {
    variable jog
    variable own_pitch
    variable track_first
    variable track_pitch
    set columns {}
    foreach pin $pins {
        lassign $pin net px1 px2 py
        set x1 [expr {$x0 + $px1}]
        set x2 [expr {$x0 + $px2}]
        set y [expr {$y0 + $py}]
        set middle [expr {($x1 + $x2) / 2}]
        set first [expr {int(ceil(double($x1 - $jog - $track_first) / $track_pitch))}]
        set last [expr {int(floor(double($x2 + $jog - $track_first) / $track_pitch))}]
        set tracks {}
        for {set i $first} {$i <= $last} {incr i} {
            set track [expr {$track_first + $i * $track_pitch}]
            lappend tracks [list [expr {abs($track - $middle)}] $track]
        }
        set best ""
        set reason "no met4 track over the pin"
        foreach entry [lsort -integer -index 0 $tracks] {
            set track [lindex $entry 1]
            set why [column_fails $track $y $exclude]
            if {$why eq ""} {
                foreach column $columns {
                    lassign $column other other_x
                    if {$other ne $net && abs($track - $other_x) < $own_pitch} {
                        set why "the column of $other [um [expr {abs($track - $other_x)}]] um away"
                        break
                    }
                }
            }
            if {$why eq ""} {
                set best $track
                break
            }
            set reason $why
        }
        if {$best eq ""} {
            return [list fail "pin of $net at ([um $middle], [um $y]): $reason"]
        }
        lappend columns [list $net $best $y]
    }
    return $columns
}

# A cell's trunk pins relative to its origin, with the pins' heights given
# for orientation R0; and its trunk nets
proc trunk_eco::cell_pins {inst} {
    global trunk_nets
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set height [$box getDY]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $trunk_nets} continue
        set pin [$iterm getBBox]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2 - $y0}]
        if {[$inst getOrient] in {MX R180}} {
            set py [expr {$height - $py}]
        }
        lappend pins [list [$net getName] [expr {[$pin xMin] - $x0}] [expr {[$pin xMax] - $x0}] $py]
    }
    return $pins
}

# Pins in a row's orientation
proc trunk_eco::oriented {pins orient height} {
    if {$orient ni {MX R180}} {
        return $pins
    }
    return [lmap pin $pins {lreplace $pin 3 3 [expr {$height - [lindex $pin 3]}]}]
}

# Read the rows, the fixed cells by row and the keep-outs
proc trunk_eco::read_floor {} {
    variable rows
    variable row_keys
    variable fixed
    variable macros
    variable macros_near
    variable macro_clearance
    variable macro_near
    variable track_first
    variable track_pitch
    set block [ord::get_db_block]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set segment [list [$box xMin] [$box xMax]]
        if {[dict exists $rows $y]} {
            lassign [dict get $rows $y] orient site segments
            dict set rows $y [list $orient $site [concat $segments [list $segment]]]
        } else {
            dict set rows $y [list [$row getOrient] [[$row getSite] getWidth] [list $segment]]
        }
    }
    set row_keys [lsort -integer [dict keys $rows]]
    set fixed [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
        set box [$inst getBBox]
        dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$inst getPlacementStatus]]
    }
    set macros {}
    set macros_near {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend macros_near [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
            [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
        lappend macros_near [list [expr {[$box xMin] - $macro_near}] [expr {[$box yMin] - $macro_near}] \
            [expr {[$box xMax] + $macro_near}] [expr {[$box yMax] + $macro_near}]]
    }
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
    set tracks [$grid getGridX]
    set track_first [lindex $tracks 0]
    set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

proc trunk_eco::box_free {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
            return 0
        }
    }
    return 1
}

# Whether a cell's span in a row is clear of the fixed cells: trunk cells by
# the padding, other fixed cells (taps) by nothing
proc trunk_eco::span_free {row_y x1 x2 self site} {
    variable fixed
    variable padding_sites
    global trunk_cells_all
    if {![dict exists $fixed $row_y]} {
        return 1
    }
    set pad [expr {$padding_sites * $site}]
    foreach span [dict get $fixed $row_y] {
        lassign $span sx1 sx2 name
        if {$name eq $self} continue
        set gap [expr {[dict exists $trunk_cells_all $name] ? $pad : 0}]
        if {$x1 < $sx2 + $gap && $x2 > $sx1 - $gap} {
            return 0
        }
    }
    return 1
}

# The nearest site of a cell that passes the site test, as
# {x y orient columns}, or {fail REASON} for its present site; side, if
# given as {STRAP_X DIRECTION}, holds the cell east (1) or west (-1) of the
# met4 strap at STRAP_X
proc trunk_eco::nearest_site {inst exclude {side {}}} {
    variable strap_clearance
    variable rows
    variable row_keys
    variable search_rows
    variable search_sites
    variable macros
    variable macros_near
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
    set pins [cell_pins $inst]
    set keep_out [expr {[box_free $macros $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]] ? $macros : $macros_near}]
    set here [lsearch -sorted -integer -bisect $row_keys $y0]
    set best ""
    set best_cost 1e12
    for {set step 0} {$step <= 2 * $search_rows} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set i [expr {$here + $offset}]
        if {$i < 0 || $i >= [llength $row_keys]} continue
        set row_y [lindex $row_keys $i]
        set row_cost [expr {abs($row_y - $y0)}]
        if {$row_cost >= $best_cost} continue
        lassign [dict get $rows $row_y] orient site segments
        set row_pins [oriented $pins $orient $height]
        foreach segment $segments {
            lassign $segment sx1 sx2
            set base [expr {$sx1 + round(double($x0 - $sx1) / $site) * $site}]
            for {set s 0} {$s <= 2 * $search_sites} {incr s} {
                set shift [expr {($s + 1) / 2 * ($s % 2 ? 1 : -1)}]
                set x [expr {$base + $shift * $site}]
                set cost [expr {$row_cost + abs($x - $x0)}]
                if {$cost >= $best_cost} continue
                if {$x < $sx1 || $x + $width > $sx2} continue
                if {$side ne ""} {
                    # Held whole to one side of a met4 strap, by the strap
                    # clearance of a column
                    lassign $side strap_x direction
                    if {$direction > 0 && $x < $strap_x + $strap_clearance} continue
                    if {$direction < 0 && $x + $width > $strap_x - $strap_clearance} continue
                }
                if {![span_free $row_y $x [expr {$x + $width}] [$inst getName] $site]} continue
                if {![box_free $keep_out $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} continue
                set columns [site_columns $x $row_y $row_pins $exclude]
                if {[lindex $columns 0] eq "fail"} continue
                set best [list $x $row_y $orient $columns]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Pieces off the rule longer than two rows: a list of {net piece}
proc trunk_eco::pieces {} {
    global trunk_nets
    set block [ord::get_db_block]
    set result {}
    foreach name $trunk_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            lappend result [list $name {}]
            continue
        }
        foreach piece [trunk_rule::decode $wire] {
            if {[lindex $piece 0] ne "seg" || [trunk_rule::length $piece] <= $trunk_rule::reach} continue
            lassign $piece - layer - - - - rule
            if {$rule && $layer in {met4 met5}} continue
            lappend result [list $name $piece]
        }
    }

    # Add the places where a trunk wire and other trunk metal or a strap come
    # nearer than the rule's spacing, as the trunk report counts them
    foreach place [spacing_faults $trunk_nets] {
        if {![regexp {^(\S+) and (\S+) on (met[45]) at \(([-0-9.]+), ([-0-9.]+)\)$} $place - name other layer x y]} {
            error "trunk_eco: spacing place not read: $place"
        }
        set x [expr {round($x * 1000)}]
        set y [expr {round($y * 1000)}]
        lappend result [list $name [list near $layer $x $y $x $y $other]]
    }
    return $result
}

proc trunk_eco::describe {name piece} {
    if {$piece eq ""} {
        return "$name not routed"
    }
    lassign $piece type layer x1 y1 x2 y2 rule
    if {$type eq "near"} {
        return "$name: $rule on $layer within the rule's spacing at ([um $x1], [um $y1])"
    }
    set kind [expr {$layer in {met4 met5} ? "of $layer at minimum width" : "on $layer"}]
    return "$name: a [um [trunk_rule::length $piece]] um piece $kind at ([um [expr {min($x1, $x2)}]], [um [expr {min($y1, $y2)}]])"
}

# The cells at a piece: the cell of the net's pin nearest an end, or for a
# crowd every cell of the net, of which those that fail the site test move
proc trunk_eco::piece_cells {name piece} {
    variable pin_reach
    global trunk_nets
    set block [ord::get_db_block]
    lassign $piece - - x1 y1 x2 y2
    set nearest ""
    set nearest_d $pin_reach
    foreach iterm [[$block findNet $name] getITerms] {
        set box [$iterm getBBox]
        foreach {x y} [list $x1 $y1 $x2 $y2] {
            set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
            set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
            if {$dx + $dy < $nearest_d} {
                set nearest_d [expr {$dx + $dy}]
                set nearest [[$iterm getInst] getName]
            }
        }
    }
    if {$nearest ne ""} {
        return [list pin $nearest]
    }
    set cells {}
    foreach iterm [[$block findNet $name] getITerms] {
        lappend cells [[$iterm getInst] getName]
    }
    return [list crowd [lsort -unique $cells]]
}

proc trunk_eco::cell_nets {inst} {
    return [lsort -unique [lmap pin [cell_pins $inst] {lindex $pin 0}]]
}

# Save and restore the places of all movable cells and every trunk wire
proc trunk_eco::save_state {} {
    global trunk_nets
    set block [ord::get_db_block]
    set places {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIXED COVER}} continue
        lappend places [list $inst {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    set wires [dict create]
    foreach name $trunk_nets {
        set wire [[$block findNet $name] getWire]
        dict set wires $name [expr {$wire eq "NULL" ? {} : [trunk_rule::decode $wire]}]
    }
    return [list $places $wires]
}

proc trunk_eco::restore_state {state} {
    lassign $state places wires
    set block [ord::get_db_block]
    foreach entry $places {
        lassign $entry inst x y orient status
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    dict for {name pieces} $wires {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {$pieces ne {}} {
            odb::dbWire_create $net
            trunk_rule::encode $net $pieces
        }
    }
}

# Close met4 round each column that a net's pins were given, but for the
# column: returns the obstructions made
proc trunk_eco::column_map {name} {
    variable columns
    variable window_x
    variable window_y
    variable rule
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer met4]
    set made {}
    if {![dict exists $columns $name]} {
        return $made
    }
    set open [expr {[dict get $rule met4 width] / 2 + [dict get $rule met4 min_spacing] + 50}]
    foreach column [dict get $columns $name] {
        lassign $column x y
        set y1 [expr {$y - $window_y}]
        set y2 [expr {$y + $window_y}]
        foreach {a b} [list [expr {$x - $window_x}] [expr {$x - $open}] [expr {$x + $open}] [expr {$x + $window_x}]] {
            lappend made [odb::dbObstruction_create $block $layer $a $y1 $b $y2]
        }
    }
    return $made
}

# Close met5 round the pin height of each cell whose output is this net and
# whose input is a trunk net too: the output then takes another met5 height
# than the input. Returns the obstructions made.
proc trunk_eco::band_map {name} {
    variable bands
    set made {}
    if {![dict exists $bands $name]} {
        return $made
    }
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer met5]
    foreach band [dict get $bands $name] {
        lappend made [odb::dbObstruction_create $block $layer {*}$band]
    }
    return $made
}

# Close met3 and met4 within macro_pin_reach of each SRAM pin in and near a
# net's map, so that a trunk wire routed again leaves the SRAMs' pins their way in:
# routed along an SRAM's pin edge on met4, a trunk net once left a data
# output no way in but one that broke met3's spacing at the SRAM. Returns the
# obstructions made.
proc trunk_eco::macro_pin_map {name} {
    variable macro_pin_reach
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    # The route may leave its map's area, so the keep-out reaches 100 um
    # beyond it
    lassign [dict get $trunk_reroute::areas $name] ax1 ay1 ax2 ay2
    set ax1 [expr {$ax1 - 100000}]
    set ay1 [expr {$ay1 - 100000}]
    set ax2 [expr {$ax2 + 100000}]
    set ay2 [expr {$ay2 + 100000}]
    set made {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $ax1 || [$box xMin] > $ax2 || [$box yMax] < $ay1 || [$box yMin] > $ay2} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] eq $name} continue
            set pin [$iterm getBBox]
            if {[$pin xMax] < $ax1 || [$pin xMin] > $ax2 || [$pin yMax] < $ay1 || [$pin yMin] > $ay2} continue
            foreach layer_name {met3 met4} {
                lappend made [odb::dbObstruction_create $block [$tech findLayer $layer_name] \
                    [expr {[$pin xMin] - $macro_pin_reach}] [expr {[$pin yMin] - $macro_pin_reach}] \
                    [expr {[$pin xMax] + $macro_pin_reach}] [expr {[$pin yMax] + $macro_pin_reach}]]
            }
        }
    }
    return $made
}

# The band of a cell, if its input and output are both trunk nets: a list
# {output_net {x1 y1 x2 y2}}, or empty
proc trunk_eco::cell_band {inst} {
    global trunk_nets
    variable band_x
    variable band_y
    set output ""
    set input ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $trunk_nets} continue
        if {[$iterm isOutputSignal]} {
            set output [$net getName]
            set pin [$iterm getBBox]
        } elseif {[$iterm isInputSignal]} {
            set input [$net getName]
        }
    }
    if {$output eq "" || $input eq ""} {
        return ""
    }
    set box [$inst getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    return [list $output [list [expr {[$box xMin] - $band_x}] [expr {$y - $band_y}] [expr {[$box xMax] + $band_x}] [expr {$y + $band_y}]]]
}

# Route the named trunk nets again, with every other trunk net held, on the
# maps of flow/trunk_reroute.tcl and the columns chosen for moved cells
proc trunk_eco::route {names pass with_columns with_maps margin} {
    global trunk_nets trunk_route_options flow_dir
    set block [ord::get_db_block]
    set trunk_reroute::margin $margin
    set trunk_reroute::closed 1
    set trunk_reroute::areas [dict create]
    set batches [trunk_reroute::batches $names]
    foreach batch $batches {
        foreach item $batch {
            dict set trunk_reroute::areas {*}$item
        }
    }
    # Every net of the list loses its wire first, so that no old wire of a
    # net not yet routed stands at a moved pin
    foreach name $names {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    set round 0
    foreach batch $batches {
        incr round
        set batch_names [lmap item $batch {lindex $item 0}]
        foreach other $trunk_nets {
            if {$other ni $batch_names} {
                [$block findNet $other] setSpecial
            }
        }
        set made {}
        foreach name $batch_names {
            # The map also gives the metal that the new wire's spacing is
            # checked against; without maps it is taken out again at once
            set map [trunk_reroute::lay_map [$block findNet $name]]
            if {$with_maps} {
                lappend made {*}$map
            } else {
                foreach obstruction $map {
                    odb::dbObstruction_destroy $obstruction
                }
            }
            if {$with_columns} {
                lappend made {*}[column_map $name]
            }
            lappend made {*}[band_map $name]
            lappend made {*}[macro_pin_map $name]
        }
        # met1 serves only the ways into the pins: routed from met1, the
        # trunk ran tens of microns of met1 along the rows of its cells
        set_routing_layers -signal met2-met5 -clock met4-met5
        global_route -critical_nets_percentage 0
        detailed_route -verbose 1 -output_drc $flow_dir/reports/trunk_eco_${pass}_$round.rpt \
            -bottom_routing_layer met2 {*}$trunk_route_options
        set_routing_layers -signal met1-met5 -clock met4-met5
        foreach obstruction $made {
            odb::dbObstruction_destroy $obstruction
        }
        foreach other $trunk_nets {
            if {$other ni $batch_names} {
                [$block findNet $other] clearSpecial
            }
        }
    }
}

# Whether each named net is routed whole
proc trunk_eco::whole {names} {
    set block [ord::get_db_block]
    set broken {}
    foreach name $names {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            say "$name has no wire"
            lappend broken $name
        } elseif {[set faults [trunk_rule::faults $net [trunk_rule::decode $wire]]] > 0} {
            say "$name has $faults faults in its wire"
            lappend broken $name
        }
    }
    return $broken
}


# Across a strap: a piece below met4 that crosses a met4 strap joins pins of
# its net on both sides of the strap. Each cell whose input on the net lies
# on the far side from the net's driver moves to the nearest site on the
# driver's side that passes the site test, so that the net no longer crosses
# the strap there; its own output net then crosses it instead, on the trunk
# layers. Moved cells and the nets to route again are added to the caller's
# lists.
proc trunk_eco::across {tag name piece} {
    variable straps4
    variable fixed
    variable columns
    upvar acted acted moved moved reroute reroute
    set block [ord::get_db_block]
    lassign $piece type layer x1 y1 x2 y2
    if {$type ne "seg" || $layer ni {met1 met2 met3} || $y1 != $y2} {
        say "$tag: [describe $name $piece] is no horizontal piece below met4"
        return
    }
    set low [expr {min($x1, $x2)}]
    set high [expr {max($x1, $x2)}]
    set crossed {}
    foreach strap $straps4 {
        if {$strap > $low && $strap < $high} {
            lappend crossed $strap
        }
    }
    if {[llength $crossed] != 1} {
        say "$tag: [describe $name $piece] crosses [llength $crossed] met4 straps, not one"
        return
    }
    set strap [lindex $crossed 0]
    set net [$block findNet $name]
    set driver_x ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {$driver_x eq ""} {
        say "$tag: $name has no driving pin among its cells"
        return
    }
    set direction [expr {$driver_x > $strap ? 1 : -1}]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        if {(([$box xMin] + [$box xMax]) / 2 - $strap) * $direction > 0} continue
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {$cell in $acted} continue
        lappend acted $cell
        set exclude [cell_nets $inst]
        set site [nearest_site $inst $exclude [list $strap $direction]]
        set box [$inst getBBox]
        if {$site eq ""} {
            say "$tag: $cell has no site across the met4 strap at x [um $strap] within the search that passes the site test"
            continue
        }
        lassign $site x y orient cell_columns
        say "$tag: $cell (input across the met4 strap at x [um $strap] from its driver, [describe $name $piece]); moved from ([um [$box xMin]], [um [$box yMin]]) to ([um $x], [um $y]) $orient, [um [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]] um"
        $inst setPlacementStatus PLACED
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend moved $cell
        lappend reroute {*}$exclude
        dict lappend fixed $y [list $x [expr {$x + [$box getDX]}] $cell FIRM]
        foreach column $cell_columns {
            lassign $column column_net cx cy
            dict lappend columns $column_net [list $cx $cy]
        }
    }
}

# One attempt at one net's pieces: act on their cells, route, redraw and
# count. Returns the new list of pieces, or an error text for a failed try.
proc trunk_eco::attempt {tag file_tag name entries with_columns with_band with_maps alone margin} {
    variable columns
    variable bands
    variable fixed
    set block [ord::get_db_block]
    read_floor
    build_index
    set columns [dict create]
    set bands [dict create]
    set reroute [list $name]
    set moved {}
    set acted {}
    foreach entry $entries {
        lassign $entry - piece
        if {$piece eq ""} continue
        if {$alone == 3} {
            across $tag $name $piece
            continue
        }
        lassign [piece_cells $name $piece] kind cells
        foreach cell $cells {
            if {$cell in $acted} continue
            set inst [$block findInst $cell]
            set exclude [cell_nets $inst]
            set box [$inst getBBox]
            # At a crowd, only a cell whose input on the piece's net fails
            # moves: the node's sinks spread, and its driver, whose own input
            # comes from the level above, stays
            set tested [cell_pins $inst]
            if {$kind ne "pin"} {
                set driven 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $name && [$iterm isOutputSignal]} {
                        set driven 1
                    }
                }
                if {$driven} continue
                set tested [lsearch -all -inline -index 0 -exact $tested $name]
            }
            # Alone, the piece's net is routed again by itself: no cell moves,
            # the cell's other trunk nets keep their wires and count against
            # the column that its pin on the piece's net is given
            if {$alone == 2} {
                # Beside another trunk net: that net's wire, which stands in
                # the way of the pin's column where the cell stands, is routed
                # again after the piece's net, and no cell moves
                if {$kind ne "pin"} continue
                set here [site_columns [$box xMin] [$box yMin] $tested $exclude]
                set others {}
                while {[lindex $here 0] eq "fail" && [regexp {met[45] of (\S+)$} [lindex $here 1] - other]
                    && $other ni $exclude && [dict exists $::trunk_net_set $other] && [llength $others] < 3} {
                    lappend others $other
                    lappend exclude $other
                    set here [site_columns [$box xMin] [$box yMin] $tested $exclude]
                }
                if {[lindex $here 0] eq "fail" || ![llength $others]} {
                    say "$tag: $cell has no other trunk net in the way of its columns alone"
                    continue
                }
                lappend acted $cell
                lappend reroute {*}$exclude
                foreach column $here {
                    lassign $column net cx cy
                    dict lappend columns $net [list $cx $cy]
                }
                say "$tag: $cell ($kind of [describe $name $piece]) passes the site test where it stands once $others is routed again after $name"
                continue
            }
            if {$alone} {
                if {$kind ne "pin"} continue
                set here [site_columns [$box xMin] [$box yMin] [lsearch -all -inline -index 0 -exact $tested $name] [list $name]]
                if {[lindex $here 0] eq "fail"} {
                    say "$tag: $cell fails the site test alone ([lindex $here 1])"
                    continue
                }
                lappend acted $cell
                foreach column $here {
                    lassign $column net cx cy
                    dict lappend columns $net [list $cx $cy]
                }
                say "$tag: $cell passes the site test alone, its pin on $name at column x [um [lindex $here 0 1]]"
                continue
            }
            set here [site_columns [$box xMin] [$box yMin] $tested $exclude]
            if {[lindex $here 0] ne "fail"} {
                if {$kind ne "pin"} continue
                lappend acted $cell
                lappend reroute {*}$exclude
                set cell_columns $here
                say "$tag: $cell ($kind of [describe $name $piece]) passes the site test where it stands"
            } else {
                lappend acted $cell
                set site [nearest_site $inst $exclude]
                if {$site eq ""} {
                    say "$tag: $cell fails the site test ([lindex $here 1]) and no site within the search passes"
                    continue
                }
                lassign $site x y orient cell_columns
                say "$tag: $cell ($kind of [describe $name $piece]) fails the site test ([lindex $here 1]); moved from ([um [$box xMin]], [um [$box yMin]]) to ([um $x], [um $y]) $orient, [um [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]] um"
                $inst setPlacementStatus PLACED
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                lappend moved $cell
                lappend reroute {*}$exclude
                dict lappend fixed $y [list $x [expr {$x + [$box getDX]}] $cell FIRM]
            }
            foreach column $cell_columns {
                lassign $column net cx cy
                dict lappend columns $net [list $cx $cy]
            }
            set band [cell_band $inst]
            if {$with_band && $band ne ""} {
                dict lappend bands {*}$band
            }
        }
    }
    if {$alone == 3 && ![llength $moved]} {
        return "no cell moved across a strap"
    }
    set reroute [lsort -unique $reroute]
    if {$alone == 2} {
        # The piece's net is routed first, and the nets in its way after it
        set reroute [concat [list $name] [lsearch -all -inline -not -exact $reroute $name]]
    }
    if {[llength $moved]} {
        set_placement_padding -masters $::tie_master -left 1 -right 1
        detailed_placement
        foreach cell $moved {
            if {[[$block findInst $cell] getPlacementStatus] ne "FIRM"} {
                error "trunk_eco: $cell lost its FIRM status in legalization"
            }
        }
    }
    say "$tag: [llength $moved] cells moved, [llength $reroute] trunk nets routed again: $reroute"
    route $reroute $file_tag $with_columns $with_maps $margin
    set broken [whole $reroute]
    if {[llength $broken]} {
        return "nets not whole: $broken"
    }

    trunk_rule::run
    set crowded [spacing_faults $reroute]
    if {[llength $crowded]} {
        return "[llength $crowded] places off the rule's spacing, first: [lindex $crowded 0]"
    }
    return [list ok [pieces]]
}

# Read the rule's figures and the trunk's cells
proc trunk_eco::init {} {
    global trunk_nets trunk_cells_all flow_dir
    variable rule
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set rule [dict create]
    set sample [$block findNet [lindex $trunk_nets 0]]
    foreach layer_name {met4 met5} {
        set layer [$tech findLayer $layer_name]
        dict set rule $layer_name width [trunk_rule::width $sample $layer_name 1]
        dict set rule $layer_name spacing [trunk_rule::spacing $sample $layer_name]
        dict set rule $layer_name min_spacing [$layer getSpacing]
    }
    # The met5 pad of the via up from met4, half its size
    set pad 0
    foreach box [[$tech findVia M4M5_PR] getBoxes] {
        if {[[$box getTechLayer] getName] eq "met5"} {
            set pad [expr {[$box getDX] / 2}]
        }
    }
    if {$pad == 0} {
        error "trunk_eco: via M4M5_PR has no met5 pad"
    }
    dict set rule met5 pad $pad
    set ::trunk_net_set [dict create]
    foreach name $trunk_nets {
        dict set ::trunk_net_set $name 1
    }
    set trunk_cells_all [dict create]
    foreach name $trunk_nets {
        foreach iterm [[$block findNet $name] getITerms] {
            dict set trunk_cells_all [[$iterm getInst] getName] 1
        }
    }

}

proc trunk_eco::run {} {
    global trunk_nets flow_dir
    variable max_passes
    variable log
    set log {}
    init
    set todo [pieces]
    set count [llength $todo]
    say "pass 0: $count pieces off the rule"
    foreach entry $todo {
        say "  [describe {*}$entry]"
    }
    # Each pass tries each net with pieces in turn, in up to nine variants,
    # and keeps the first try that lowers the count with no piece on a net
    # that had none. A variant gives the pitch of a cell's own columns,
    # whether the route holds the columns, the output's band and the route
    # maps of flow/trunk_reroute.tcl, whether the piece's net is routed
    # alone, and how far round a net's cells and first wire its map reaches:
    # 1. input and output columns at the rule's met5 pitch, held, on maps
    #    of 40 um;
    # 2. the same on maps of 100 um, for a net that ran beyond the smaller
    #    map, where its rings keep no other net away;
    # 3. as 1 with the columns free;
    # 4. columns at the tree stage's pitch, free, the output's band, on maps;
    # 5. as 3 without maps, where the router ran tens of microns of met1
    #    when the maps closed met2 and met3;
    # 6. as 4 without maps;
    # 7. the piece's net alone, with no cell moved and its pin's column held,
    #    on maps;
    # 8. no cell moved, and the other trunk nets whose metal stands in the
    #    way of the pin's column routed again after the piece's net, which
    #    holds the column, on maps;
    # 9. for a piece below met4 across one met4 strap, the net's cells whose
    #    inputs lie across the strap from its driver move to the driver's
    #    side (trunk_eco::across), columns held, on maps.
    # A try fails where a net routed again is not whole, or where its metal
    # on met4 and met5 and other metal come nearer than the rule's spacing,
    # either being a trunk wire at the rule, as the trunk report counts.
    set variants {
        6400 1 0 1 0 40000
        6400 1 0 1 0 100000
        6400 0 0 1 0 40000
        3200 0 1 1 0 40000
        6400 0 0 0 0 40000
        3200 0 1 0 0 40000
        6400 1 0 1 1 40000
        6400 1 0 1 2 40000
        6400 1 0 1 3 40000
    }
    set failed [dict create]
    set passes_run 0
    for {set pass 1} {$pass <= $max_passes && $count > 0} {incr pass} {
        incr passes_run
        set kept 0
        foreach name [lsort -unique [lmap entry $todo {lindex $entry 0}]] {
            set entries [lsearch -all -inline -index 0 -exact $todo $name]
            if {![llength $entries]} continue
            if {[dict exists $failed $name] && [dict get $failed $name] eq $entries} {
                say "pass $pass, $name: its pieces are as in the pass before, where every variant failed"
                continue
            }
            set variant 0
            set done 0
            foreach {own_pitch with_columns with_band with_maps alone margin} $variants {
                incr variant
                set trunk_eco::own_pitch $own_pitch
                set tag "pass $pass, $name, variant $variant"
                set file_tag "${pass}_[lsearch $trunk_nets $name]_$variant"
                set state [save_state]
                set result [attempt $tag $file_tag $name $entries $with_columns $with_band $with_maps $alone $margin]
                if {[lindex $result 0] ne "ok"} {
                    say "$tag: not kept, $result"
                    restore_state $state
                    continue
                }
                set new_todo [lindex $result 1]
                set new_count [llength $new_todo]
                set before_nets [lsort -unique [lmap entry $todo {lindex $entry 0}]]
                set gained {}
                foreach entry $new_todo {
                    if {[lindex $entry 0] ni $before_nets} {
                        lappend gained [lindex $entry 0]
                    }
                }
                set gained [lsort -unique $gained]
                if {$new_count >= $count || [llength $gained]} {
                    say "$tag: not kept, $new_count pieces against $count before, pieces on nets clean before: [expr {[llength $gained] ? $gained : {none}}]"
                    foreach entry $new_todo {
                        if {$entry ni $todo} {
                            say "  new: [describe {*}$entry]"
                        }
                    }
                    restore_state $state
                    continue
                }
                say "$tag: kept, $new_count pieces off the rule (from $count)"
                foreach entry $new_todo {
                    say "  [describe {*}$entry]"
                }
                set todo $new_todo
                set count $new_count
                incr kept
                set done 1
                break
            }
            if {!$done} {
                dict set failed $name $entries
            }
        }
        if {!$kept} break
    }
    say "after $passes_run passes: $count pieces off the rule"
    set file [open $flow_dir/reports/trunk_eco.txt w]
    puts $file "# Trunk ECO log written by flow/trunk_eco.tcl"
    foreach line $log {
        puts $file $line
    }
    close $file
}
