# Trunk pin sites of venc

# Every cell that a trunk net reaches gets a site whose trunk pins each lie
# under a met4 column that keeps the trunk's rule from the straps and from the
# columns of the other trunk nets near it. The via stack at the rule then
# rises straight from the pin, where the router otherwise ran tens of microns
# of narrow met1 to met3 to reach free room (runs/22_trunk_rerouted.rst).
namespace eval trunk_sites {
    # A column's centre stays this far from a strap's centre: half the strap
    # (0.8 um), twice met4's spacing (0.6), the route's thin ring and its
    # spacing (0.4) and half the rule's width (0.3), with one track to spare.
    variable strap_clearance 2.8
    # Columns of two trunk nets stand this far apart within column_reach of
    # each other in y: the rule's width and twice its spacing, with the rings.
    variable column_spacing 3.2
    variable column_reach 12.0
    # A column may stand this far beside a narrow pin, joined by a short jog
    # of met1 to met3, well under the trunk report's allowance.
    variable jog 1.4
    variable search_sites 48
    variable search_rows 4
    variable search_rows_again 20
    # Cells of the trunk keep two sites clear on either side of each other.
    variable padding_sites 2
}

# Find the met4 straps' centres in um
proc trunk_sites::strap_centres {block dbu} {
    set centres {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDY] < 100 * $dbu} continue
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    lsort -real -unique $centres
}

# Find the trunk pins of each cell, as lists of net and pin
proc trunk_sites::trunk_pins {block trunk_nets} {
    set cells {}
    foreach name $trunk_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "trunk_sites: trunk net $name not found"
        }
        foreach iterm [$net getITerms] {
            dict lappend cells [[$iterm getInst] getName] [list $name $iterm]
        }
    }
    return $cells
}

# Check a column against the straps and the reserved columns of other nets
proc trunk_sites::column_free {x y net {own {}}} {
    variable strap_clearance
    variable column_spacing
    variable column_reach
    variable straps
    variable reserved
    set index [lsearch -sorted -real -bisect $straps $x]
    foreach neighbour [list $index [expr {$index + 1}]] {
        if {$neighbour >= 0 && $neighbour < [llength $straps] && abs($x - [lindex $straps $neighbour]) < $strap_clearance} {
            return 0
        }
    }
    foreach column $own {
        if {[lindex $column 0] ne $net && abs($x - [lindex $column 1]) < $column_spacing} {
            return 0
        }
    }
    set bin [expr {int(floor($x / 10.0))}]
    foreach near [list [expr {$bin - 1}] $bin [expr {$bin + 1}]] {
        if {![dict exists $reserved $near]} continue
        foreach column [dict get $reserved $near] {
            lassign $column other column_x column_y
            if {$other ne $net && abs($x - $column_x) < $column_spacing && abs($y - $column_y) < $column_reach} {
                return 0
            }
        }
    }
    return 1
}

# Reserve a column for a net
proc trunk_sites::reserve {column} {
    variable reserved
    dict lappend reserved [expr {int(floor([lindex $column 1] / 10.0))}] $column
}

# Choose a free met4 track over a pin or a jog beside it, nearest its middle
proc trunk_sites::pin_column {x1 x2 y net {own {}}} {
    variable jog
    variable track_first
    variable track_pitch
    set middle [expr {($x1 + $x2) / 2.0}]
    set best ""
    set first [expr {int(ceil(($x1 - $jog - $track_first) / $track_pitch))}]
    set last [expr {int(floor(($x2 + $jog - $track_first) / $track_pitch))}]
    for {set i $first} {$i <= $last} {incr i} {
        set track [expr {$track_first + $i * $track_pitch}]
        if {![column_free $track $y $net $own]} continue
        if {$best eq "" || abs($track - $middle) < abs($best - $middle)} {
            set best $track
        }
    }
    return $best
}

# Check a cell's span in a row against a list of spans
proc trunk_sites::span_free {spans x1 x2} {
    foreach span $spans {
        if {$x1 < [lindex $span 1] - 0.001 && $x2 > [lindex $span 0] + 0.001} {
            return 0
        }
    }
    return 1
}

# Check a box against a list of boxes
proc trunk_sites::box_free {boxes x1 y1 x2 y2} {
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 - 0.001 && $x2 > $bx1 + 0.001 && $y1 < $by2 - 0.001 && $y2 > $by1 + 0.001} {
            return 0
        }
    }
    return 1
}

# Find the best site for one cell within the search, or none
proc trunk_sites::best_site {x0 y0 width height pins keep_out search_rows} {
    variable search_sites
    variable padding_sites
    variable row_keys
    variable rows
    variable fixed
    variable occupied
    set here [lsearch -sorted -real -bisect $row_keys [expr {$y0 + 0.01}]]
    set here [expr {max(0, $here)}]
    set best ""
    set best_cost 1e9
    for {set step 0} {$step <= 2 * $search_rows} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set index [expr {$here + $offset}]
        if {$index < 0 || $index >= [llength $row_keys]} continue
        set row_y [lindex $row_keys $index]
        lassign [dict get $rows $row_y] orient site segments
        set row_cost [expr {abs($row_y - $y0)}]
        if {$row_cost >= $best_cost} continue
        set taken [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]
        set near [expr {[dict exists $occupied $row_y] ? [dict get $occupied $row_y] : {}}]
        set pad [expr {$padding_sites * $site}]
        foreach segment $segments {
            lassign $segment row_x1 row_x2
            set base [expr {$row_x1 + round(($x0 - $row_x1) / $site) * $site}]
            for {set s 0} {$s <= 2 * $search_sites} {incr s} {
                set shift [expr {($s + 1) / 2 * ($s % 2 ? 1 : -1)}]
                set x [expr {$base + $shift * $site}]
                set cost [expr {$row_cost + abs($x - $x0)}]
                if {$cost >= $best_cost} continue
                if {$x < $row_x1 - 0.001 || $x + $width > $row_x2 + 0.001} continue
                if {![span_free $taken $x [expr {$x + $width}]]} continue
                if {![span_free $near [expr {$x - $pad}] [expr {$x + $width + $pad}]]} continue
                if {![box_free $keep_out $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} continue

                # Give each trunk pin a free column, the cell's own pins apart
                set columns {}
                foreach pin $pins {
                    lassign $pin net px1 px2 py
                    if {$orient in {MX R180}} {
                        set py [expr {$height - $py}]
                    }
                    set column [pin_column [expr {$x + $px1}] [expr {$x + $px2}] [expr {$row_y + $py}] $net $columns]
                    if {$column eq ""} {
                        set columns ""
                        break
                    }
                    lappend columns [list $net $column [expr {$row_y + $py}]]
                }
                if {$columns eq ""} continue
                set best [list $x $row_y $orient $columns]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Place the cells of the trunk and hold them fixed, or with a list of
# cells, place those again among the ones placed before
# A cell that the tree put over a macro has no site near it until the
# legalizer has moved it out, so such cells take a second pass after it.
proc trunk_sites::run {trunk_nets {again {}}} {
    variable straps
    variable reserved
    variable occupied
    variable fixed
    variable rows
    variable row_keys
    variable track_first
    variable track_pitch
    variable missed_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [trunk_pins $block $trunk_nets]
    if {[llength $again]} {
        return [place_cells $block $dbu $cells $again 1]
    }
    set reserved {}
    set occupied {}
    set fixed {}
    set rows {}
    set dbu [$block getDbUnitsPerMicron]
    set straps [strap_centres $block $dbu]
    if {![llength $straps]} {
        error "trunk_sites: no met4 strap found"
    }

    # Read the met4 tracks, which must be evenly spaced
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer met4]]
    set tracks [$grid getGridX]
    set track_first [expr {[lindex $tracks 0] / double($dbu)}]
    set track_pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
    if {[lindex $tracks end] - [lindex $tracks 0] != ([llength $tracks] - 1) * ([lindex $tracks 1] - [lindex $tracks 0])} {
        error "trunk_sites: met4 tracks are not evenly spaced"
    }

    # Read the rows, each height with its segments between macros
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [expr {[$box yMin] / double($dbu)}]
        set segment [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        if {[dict exists $rows $y]} {
            dict set rows $y [lreplace [dict get $rows $y] 2 2 [concat [lindex [dict get $rows $y] 2] [list $segment]]]
        } else {
            dict set rows $y [list [$row getOrient] [expr {[[$row getSite] getWidth] / double($dbu)}] [list $segment]]
        }
    }
    set row_keys [lsort -real [dict keys $rows]]

    # Collect the fixed cells by row, and the hard blockages
    set blockages {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend blockages [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isFixed] || [dict exists $cells [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend fixed [expr {[$box yMin] / double($dbu)}] \
            [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }

    # Keep the clock cells' 50 um from the macros, or 5 um for a cell that
    # the tree already placed nearer
    variable macros $blockages
    variable near_macros $blockages
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach margin {50 5} {
            lappend [expr {$margin == 50 ? "macros" : "near_macros"}] \
                [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
        }
    }

    place_cells $block $dbu $cells [lsort [dict keys $cells]] 0
}

# Place the named cells in order, so that a run repeats
proc trunk_sites::place_cells {block dbu cells names last} {
    variable search_rows
    variable search_rows_again
    variable macros
    variable near_macros
    variable occupied
    set moved 0
    set missed 0
    set largest 0.0
    set total 0.0
    set missed_cells {}
    foreach name $names {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        set width [expr {[$box getDX] / double($dbu)}]
        set height [expr {[$box getDY] / double($dbu)}]
        set pins {}
        foreach entry [dict get $cells $name] {
            lassign $entry net iterm
            set pin [$iterm getBBox]
            set py [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu - $y0}]
            if {[$inst getOrient] in {MX R180}} {
                set py [expr {$height - $py}]
            }
            lappend pins [list $net [expr {[$pin xMin] / double($dbu) - $x0}] \
                [expr {[$pin xMax] / double($dbu) - $x0}] $py]
        }

        # Search outward from where the cell stands, nearer the macros only
        # where the 50 um leave no site
        set rows_searched [expr {$last ? $search_rows_again : $search_rows}]
        set best [best_site $x0 $y0 $width $height $pins $macros $rows_searched]
        if {$best eq ""} {
            set best [best_site $x0 $y0 $width $height $pins $near_macros $rows_searched]
        }
        if {$best eq ""} {
            puts "trunk_sites: no site with free columns for $name near ([format %.1f $x0], [format %.1f $y0])"
            incr missed
            lappend missed_cells $name
            continue
        }
        lassign $best x y orient columns
        $inst setOrient $orient
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        foreach column $columns {
            reserve $column
        }
        dict lappend occupied $y [list $x [expr {$x + $width}]]
        set cost [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$cost > 0.01} {
            incr moved
        }
        set total [expr {$total + $cost}]
        set largest [expr {max($largest, $cost)}]
    }
    set count [llength $names]
    puts [format "trunk_sites: %d of %d cells of the trunk placed, %d moved (mean %.1f um, largest %.1f um), %d without a site" \
        [expr {$count - $missed}] $count $moved [expr {$total / max(1, $count)}] $largest $missed]
    if {$missed && $last} {
        error "trunk_sites: $missed cells of the trunk without a site"
    }
    return $missed_cells
}
