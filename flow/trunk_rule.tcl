# Trunk pieces brought back to the trunk's rule

# The router writes a trunk wire at the minimum width where it does not keep
# the rule, mostly near pins, and reaches some pins through met2 or met3 for
# more than two rows. Once the trunk is routed alone, each such piece longer
# than two rows is redrawn here where the trunk's rule fits:
# - a met4 or met5 piece at minimum width is written at the rule's width;
# - a met2 or met3 piece is replaced by a met4 wire at the rule's width on
#   the same line, with a via stack up to met4 at each end;
# - a horizontal met3 or met5 piece that fits neither way is drawn on met5 at
#   the rule's width, on a line up to 9 um away, with met4 risers at its ends,
#   in the second pass also after moving another trunk net's met5 piece that
#   stands in the way.
# A piece is redrawn only where the new metal keeps the rule's spacing on
# met4 and met5, and the minimum spacing on the layers below, from every
# shape of another net: the grid, the other trunk nets as already redrawn,
# the ports and the SRAMs, which are kept out of met4 whole. Pieces that do not
# fit are left as they are and listed; the trunk report counts them.
# A move leaves the riser and the old met4 behind it, so each net that was
# changed is then tidied: its own pieces that lie over each other on one line
# are joined, and a met4 or met5 end that meets nothing is cut back to the
# last via or joint on it. The router's check counts both as faults of the
# net (Overlap, DeadEnd).
#
# trunk_rule::run takes trunk_nets, and flow_dir for the list of pieces left.

namespace eval trunk_rule {
    variable bin 10000
    variable index
    variable tech
    variable reach
    variable via_up
    variable blocker ""
    variable blocker_shape {}
}

# Shapes of the index: per layer name and bin, a list of {x1 y1 x2 y2 net}
proc trunk_rule::add_shape {layer x1 y1 x2 y2 net} {
    variable bin
    variable index
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            lappend index($layer,$bx,$by) [list $x1 $y1 $x2 $y2 $net]
        }
    }
}

proc trunk_rule::remove_shape {layer x1 y1 x2 y2 net} {
    variable bin
    variable index
    set shape [list $x1 $y1 $x2 $y2 $net]
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            set at [lsearch -exact $index($layer,$bx,$by) $shape]
            if {$at >= 0} {
                set index($layer,$bx,$by) [lreplace $index($layer,$bx,$by) $at $at]
            }
        }
    }
}

# Whether any shape of another net lies closer than space to the rectangle.
# A shape of the same net must touch it or keep own_space from it; a cut keeps
# space from every other cut, of its own net too.
proc trunk_rule::clear {layer x1 y1 x2 y2 space own_space net is_cut} {
    variable bin
    variable index
    variable blocker
    variable blocker_shape
    set reach_space [expr {max($space, $own_space)}]
    set qx1 [expr {$x1 - $reach_space}]
    set qy1 [expr {$y1 - $reach_space}]
    set qx2 [expr {$x2 + $reach_space}]
    set qy2 [expr {$y2 + $reach_space}]
    for {set bx [expr {$qx1 / $bin}]} {$bx <= $qx2 / $bin} {incr bx} {
        for {set by [expr {$qy1 / $bin}]} {$by <= $qy2 / $bin} {incr by} {
            if {![info exists index($layer,$bx,$by)]} continue
            foreach shape $index($layer,$bx,$by) {
                lassign $shape ox1 oy1 ox2 oy2 onet
                if {$onet eq $net && !$is_cut} {
                    if {$ox1 <= $x2 && $ox2 >= $x1 && $oy1 <= $y2 && $oy2 >= $y1} continue
                    set need $own_space
                } elseif {$onet eq $net && $ox1 == $x1 && $oy1 == $y1 && $ox2 == $x2 && $oy2 == $y2} {
                    continue
                } else {
                    set need $space
                }
                if {$ox1 < $x2 + $need && $ox2 > $x1 - $need && $oy1 < $y2 + $need && $oy2 > $y1 - $need} {
                    set blocker_shape [list $layer $ox1 $oy1 $ox2 $oy2 $onet]
                    set blocker "$layer of $onet at ([expr {$ox1 / 1000.0}] [expr {$oy1 / 1000.0}] [expr {$ox2 / 1000.0}] [expr {$oy2 / 1000.0}])"
                    return 0
                }
            }
        }
    }
    return 1
}

# A net's wire as a list of pieces:
#   seg LAYER X1 Y1 X2 Y2 RULE, via LAYER X Y VIA RULE, rect LAYER X Y DX1 DY1 DX2 DY2 RULE
# where LAYER is the layer name that the piece's path is on.
proc trunk_rule::decode {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set pieces {}
    set layer ""
    set rule 0
    set have_point 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set rule 0
            set have_point 0
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            set rule 1
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            if {$have_point} {
                lappend pieces [list seg $layer $px $py $x $y $rule]
            }
            set px $x
            set py $y
            set have_point 1
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend pieces [list via $layer $px $py [[$decoder getTechVia] getName] $rule]
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend pieces [concat rect $layer $px $py [$decoder getRect] $rule]
        } else {
            error "trunk_rule: wire opcode $op not handled"
        }
    }
    return $pieces
}

# Write a net's pieces back, each as a path of its own
proc trunk_rule::encode {net pieces} {
    variable tech
    set ndr [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [$net getWire]
    foreach piece $pieces {
        set layer [$tech findLayer [lindex $piece 1]]
        if {[lindex $piece end]} {
            $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
        } else {
            $encoder newPath $layer ROUTED
        }
        switch [lindex $piece 0] {
            seg {
                lassign $piece - - x1 y1 x2 y2
                $encoder addPoint $x1 $y1
                $encoder addPoint $x2 $y2
            }
            via {
                lassign $piece - - x y via
                $encoder addPoint $x $y
                $encoder addTechVia [$tech findVia $via]
            }
            rect {
                lassign $piece - - x y dx1 dy1 dx2 dy2
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $encoder end
}

# Width of a piece's metal on its layer
proc trunk_rule::width {net layer rule} {
    variable tech
    set layer_obj [$tech findLayer $layer]
    if {$rule} {
        return [[[$net getNonDefaultRule] getLayerRule $layer_obj] getWidth]
    }
    return [$layer_obj getWidth]
}

# Spacing that the trunk's rule asks on a layer
proc trunk_rule::spacing {net layer} {
    variable tech
    set layer_obj [$tech findLayer $layer]
    set spacing [[[$net getNonDefaultRule] getLayerRule $layer_obj] getSpacing]
    if {$spacing <= 0} {
        set spacing [expr {2 * [$layer_obj getSpacing]}]
    }
    return $spacing
}

# Metal shapes of one piece: a list of {layer x1 y1 x2 y2}
proc trunk_rule::shapes {net piece} {
    variable tech
    set kind [lindex $piece 0]
    set layer [lindex $piece 1]
    set rule [lindex $piece end]
    if {$kind eq "seg"} {
        lassign $piece - - x1 y1 x2 y2
        set half [expr {[width $net $layer $rule] / 2}]
        return [list [list $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]]
    } elseif {$kind eq "via"} {
        lassign $piece - - x y via
        set result {}
        foreach box [[$tech findVia $via] getBoxes] {
            set box_layer [$box getTechLayer]
            if {[$box_layer getType] ni {ROUTING CUT}} continue
            lappend result [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        return $result
    } else {
        lassign $piece - - x y dx1 dy1 dx2 dy2
        return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
    }
}

# Whether a new piece's metal keeps its spacing from every other net
proc trunk_rule::fits {net piece} {
    variable tech
    foreach shape [shapes $net $piece] {
        lassign $shape layer x1 y1 x2 y2
        set layer_obj [$tech findLayer $layer]
        set is_cut [expr {[$layer_obj getType] eq "CUT"}]
        set own_space [$layer_obj getSpacing]
        if {$layer in {met4 met5}} {
            set space [spacing $net $layer]
        } else {
            set space $own_space
        }
        if {![clear $layer $x1 $y1 $x2 $y2 $space $own_space [$net getName] $is_cut]} {
            return 0
        }
    }
    return 1
}

proc trunk_rule::index_piece {net piece} {
    foreach shape [shapes $net $piece] {
        add_shape {*}$shape [$net getName]
    }
}

# Length of a segment piece
proc trunk_rule::length {piece} {
    lassign $piece - - x1 y1 x2 y2
    return [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
}

# Whether another piece of the same layer, or a via to it, meets a segment
# off its ends
proc trunk_rule::joined_inside {pieces skip layer x1 y1 x2 y2} {
    set i -1
    foreach piece $pieces {
        incr i
        if {$i == $skip} continue
        set kind [lindex $piece 0]
        if {$kind eq "via"} {
            if {$layer ni [via_layers [lindex $piece 4]]} continue
            set points [list [lrange $piece 2 3]]
        } elseif {[lindex $piece 1] ne $layer} {
            continue
        } elseif {$kind eq "seg"} {
            set points [list [lrange $piece 2 3] [lrange $piece 4 5]]
        } else {
            set points [list [lrange $piece 2 3]]
        }
        foreach point $points {
            lassign $point x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
                && !($x == $x1 && $y == $y1) && !($x == $x2 && $y == $y2)} {
                return 1
            }
        }
    }
    return 0
}

# Routing layers of a technology via
proc trunk_rule::via_layers {via} {
    variable tech
    set result {}
    foreach box [[$tech findVia $via] getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $result} {
            lappend result [$layer getName]
        }
    }
    return $result
}

# Whether a rectangle touches a bin near a long piece
proc trunk_rule::near {x1 y1 x2 y2} {
    variable near_bins
    variable bin
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
            if {[info exists near_bins($bx,$by)]} {
                return 1
            }
        }
    }
    return 0
}

# Whether the net has a via at a point between two layers
proc trunk_rule::has_via {pieces x y via} {
    foreach piece $pieces {
        if {[lindex $piece 0] eq "via" && [lindex $piece 2] == $x && [lindex $piece 3] == $y && [lindex $piece 4] eq $via} {
            return 1
        }
    }
    return 0
}

# Whether every new piece keeps its spacing
proc trunk_rule::all_fit {net new pieces drop} {
    # The pieces that the change takes out leave the index for the check, and
    # the new pieces are indexed one by one while they are checked, so that
    # they are also checked against each other
    set name [$net getName]
    set taken {}
    foreach index $drop {
        foreach shape [shapes $net [lindex $pieces $index]] {
            remove_shape {*}$shape $name
            lappend taken $shape
        }
    }
    set added {}
    set result 1
    foreach piece $new {
        if {![fits $net $piece]} {
            set result 0
            break
        }
        foreach shape [shapes $net $piece] {
            add_shape {*}$shape $name
            lappend added $shape
        }
    }
    foreach shape $added {
        remove_shape {*}$shape $name
    }
    foreach shape $taken {
        add_shape {*}$shape $name
    }
    return $result
}

# Take pieces out of a net's list, add new ones at its end and index them
proc trunk_rule::apply_change {net pieces_var drop new} {
    upvar $pieces_var pieces
    foreach index $drop {
        foreach shape [shapes $net [lindex $pieces $index]] {
            remove_shape {*}$shape [$net getName]
        }
        lset pieces $index {}
    }
    foreach piece $new {
        lappend pieces $piece
        index_piece $net $piece
    }
}

# Whether a change leaves the net's wire with no more faults than before
proc trunk_rule::sound {net pieces drop new base} {
    foreach index $drop {
        lset pieces $index {}
    }
    lappend pieces {*}$new
    variable blocker
    set count [faults $net $pieces]
    if {$count > $base} {
        set blocker "a fault of the net's own wire ($count against $base)"
        return 0
    }
    return 1
}

# Take out the net's segments on met4 and met5 that a change left with an end
# that meets no other metal, where that leaves the wire no worse. A via on
# such a segment that nothing else meets on its layer goes with it.
proc trunk_rule::prune {net pieces_var} {
    upvar $pieces_var pieces
    set removed 0
    set again 1
    while {$again} {
        set again 0
        set base [faults $net $pieces]
        set i -1
        foreach piece $pieces {
            incr i
            if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ni {met4 met5}} continue
            lassign $piece - layer x1 y1 x2 y2
            if {[met_at $pieces $i $layer $x1 $y1] && [met_at $pieces $i $layer $x2 $y2]} continue
            # With it go the vias on it that only it meets on its layer
            set drop [list $i]
            set rest $pieces
            lset rest $i {}
            set j -1
            foreach other $pieces {
                incr j
                if {[lindex $other 0] ne "via" || $layer ni [via_layers [lindex $other 4]]} continue
                lassign $other - - x y
                if {$x < min($x1, $x2) || $x > max($x1, $x2) || $y < min($y1, $y2) || $y > max($y1, $y2)} continue
                if {![met_at $rest $j $layer $x $y]} {
                    lappend drop $j
                }
            }
            if {[sound $net $pieces $drop {} $base]} {
                apply_change $net pieces $drop {}
                incr removed
                set again 1
                break
            }
        }
    }
    return $removed
}

# A segment's line: {v X LOW HIGH} or {h Y LOW HIGH}, or empty for a slant
proc trunk_rule::line_of {piece} {
    lassign $piece - - x1 y1 x2 y2
    if {$x1 == $x2} {
        return [list v $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
    }
    if {$y1 == $y2} {
        return [list h $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
    }
    return ""
}

# A point on a line, at a position along it
proc trunk_rule::point_on {axis fixed position} {
    if {$axis eq "v"} {
        return [list $fixed $position]
    }
    return [list $position $fixed]
}

# A segment on a line from low to high
proc trunk_rule::seg_on {layer axis fixed low high rule} {
    if {$axis eq "v"} {
        return [list seg $layer $fixed $low $fixed $high $rule]
    }
    return [list seg $layer $low $fixed $high $fixed $rule]
}

# Join the net's segments on met4 and met5 that lie over each other on one
# line: two of one width become one, and a narrow one loses the part that a
# wide one covers. No metal is added, so only the wire's faults are checked.
proc trunk_rule::join_overlaps {net pieces_var} {
    upvar $pieces_var pieces
    set joined 0
    set again 1
    while {$again} {
        set again 0
        set base [faults $net $pieces]
        set count [llength $pieces]
        for {set i 0} {$i < $count && !$again} {incr i} {
            set a [lindex $pieces $i]
            if {[lindex $a 0] ne "seg" || [lindex $a 1] ni {met4 met5}} continue
            set line_a [line_of $a]
            if {$line_a eq ""} continue
            lassign $line_a axis fixed a_low a_high
            set layer [lindex $a 1]
            set rule_a [lindex $a end]
            for {set j 0} {$j < $count} {incr j} {
                set b [lindex $pieces $j]
                if {$j == $i || [lindex $b 0] ne "seg" || [lindex $b 1] ne $layer} continue
                set line_b [line_of $b]
                if {$line_b eq "" || [lindex $line_b 0] ne $axis || [lindex $line_b 1] != $fixed} continue
                lassign $line_b - - b_low b_high
                if {min($a_high, $b_high) <= max($a_low, $b_low)} continue
                set rule_b [lindex $b end]
                if {$rule_a == $rule_b} {
                    set drop [list $i $j]
                    set new [list [seg_on $layer $axis $fixed [expr {min($a_low, $b_low)}] [expr {max($a_high, $b_high)}] $rule_a]]
                } elseif {$rule_a} {
                    set drop [list $j]
                    if {$b_low >= $a_low && $b_high <= $a_high} {
                        set new {}
                    } elseif {$b_high <= $a_high} {
                        set new [list [seg_on $layer $axis $fixed $b_low $a_low 0]]
                    } elseif {$b_low >= $a_low} {
                        set new [list [seg_on $layer $axis $fixed $a_high $b_high 0]]
                    } else {
                        continue
                    }
                } else {
                    # The pair comes again with the wide one first
                    continue
                }
                if {[sound $net $pieces $drop $new $base]} {
                    apply_change $net pieces $drop $new
                    incr joined
                    set again 1
                    break
                }
            }
        }
    }
    return $joined
}

# Points of a segment where other metal of the net on its layer meets it:
# vias, ends of other segments and crossings
proc trunk_rule::joints {pieces skip} {
    lassign [lindex $pieces $skip] - layer
    lassign [line_of [lindex $pieces $skip]] axis fixed low high
    set points {}
    set i -1
    foreach piece $pieces {
        incr i
        if {$i == $skip || $piece eq ""} continue
        switch [lindex $piece 0] {
            via {
                if {$layer in [via_layers [lindex $piece 4]]} {
                    lappend points [lrange $piece 2 3]
                }
            }
            rect {
                if {[lindex $piece 1] eq $layer} {
                    lappend points [lrange $piece 2 3]
                }
            }
            seg {
                if {[lindex $piece 1] ne $layer} continue
                lappend points [lrange $piece 2 3] [lrange $piece 4 5]
                set other [line_of $piece]
                if {$other ne "" && [lindex $other 0] ne $axis} {
                    lassign $other - other_fixed other_low other_high
                    if {$fixed >= $other_low && $fixed <= $other_high && $other_fixed >= $low && $other_fixed <= $high} {
                        lappend points [point_on $axis $fixed $other_fixed]
                    }
                }
            }
        }
    }
    # Keep those on the segment, as positions along its line
    set result {}
    foreach point $points {
        lassign $point x y
        if {$axis eq "v" && $x == $fixed && $y >= $low && $y <= $high} {
            lappend result $y
        } elseif {$axis eq "h" && $y == $fixed && $x >= $low && $x <= $high} {
            lappend result $x
        }
    }
    return [lsort -integer -unique $result]
}

# Cut back each met4 or met5 segment end of the net that meets no other metal
# to the nearest joint on the segment. A segment that meets other metal only at
# its far end, or only at one point, is left to prune, which takes it out whole.
proc trunk_rule::trim_ends {net pieces_var} {
    upvar $pieces_var pieces
    set trimmed 0
    set again 1
    while {$again} {
        set again 0
        set base [faults $net $pieces]
        set i -1
        foreach piece $pieces {
            incr i
            if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ni {met4 met5}} continue
            set line [line_of $piece]
            if {$line eq ""} continue
            lassign $line axis fixed low high
            set layer [lindex $piece 1]
            set rule [lindex $piece end]
            set joints [joints $pieces $i]
            set open_low [expr {![met_at $pieces $i $layer {*}[point_on $axis $fixed $low]]}]
            set open_high [expr {![met_at $pieces $i $layer {*}[point_on $axis $fixed $high]]}]
            set new_low $low
            set new_high $high
            if {$open_low} {
                foreach position $joints {
                    if {$position > $low} {
                        set new_low $position
                        break
                    }
                }
            }
            if {$open_high} {
                foreach position [lreverse $joints] {
                    if {$position < $high} {
                        set new_high $position
                        break
                    }
                }
            }
            if {($new_low == $low && $new_high == $high) || $new_low >= $new_high} continue
            set new [list [seg_on $layer $axis $fixed $new_low $new_high $rule]]
            if {[sound $net $pieces [list $i] $new $base]} {
                apply_change $net pieces [list $i] $new
                incr trimmed
                set again 1
                break
            }
        }
    }
    return $trimmed
}

# Whether metal of the net on a layer, other than piece skip, meets a point
proc trunk_rule::met_at {pieces skip layer x y} {
    set i -1
    foreach piece $pieces {
        incr i
        if {$i == $skip || $piece eq ""} continue
        switch [lindex $piece 0] {
            seg {
                if {[lindex $piece 1] ne $layer} continue
                lassign $piece - - ax ay bx by
                if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
                    return 1
                }
            }
            rect {
                if {[lindex $piece 1] ne $layer} continue
                lassign $piece - - px py dx1 dy1 dx2 dy2
                if {$x >= $px + $dx1 && $x <= $px + $dx2 && $y >= $py + $dy1 && $y <= $py + $dy2} {
                    return 1
                }
            }
            via {
                if {[lindex $piece 2] == $x && [lindex $piece 3] == $y && $layer in [via_layers [lindex $piece 4]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Moves of a horizontal piece in database units, nearest first, up to 9 um
proc trunk_rule::offsets {} {
    set result {0}
    for {set step 100} {$step <= 9000} {incr step 100} {
        lappend result $step -$step
    }
    return $result
}

# A horizontal met3 or met5 piece as met5 at the rule's width, moved by offset:
# returns the pieces to take out and the new pieces. At each end a met4 riser
# at the rule's width joins the old point to the new one. A met5 piece's via
# down to met4 at an end moves with it where no other met5 metal meets there.
# The ends of a met3 piece that is taken out: at an end where other met3
# metal of the net meets, the via up to met4 stays or is added, with a short
# met3 patch along the old piece for the area that the pads alone lack; at an
# end where nothing else meets on met3, the via up is taken out with the piece.
# Returns the indices to take out and the new pieces.
proc trunk_rule::met3_ends {pieces i} {
    lassign [lindex $pieces $i] - - x1 y1 x2 y2
    set drop {}
    set new {}
    foreach {x y ox oy} [list $x1 $y1 $x2 $y2 $x2 $y2 $x1 $y1] {
        set via_index [via_index $pieces $x $y M3M4_PR]
        if {[met3_at $pieces [list $i $via_index] $x $y]} {
            if {$via_index < 0} {
                lappend new [list via met3 $x $y M3M4_PR 0]
            }
            # A patch of 0.9 by 0.3 um along the old piece
            set patch [expr {min(750, abs($ox - $x) + abs($oy - $y))}]
            if {$ox > $x} {
                lappend new [list rect met3 $x $y -150 -150 $patch 150 0]
            } elseif {$ox < $x} {
                lappend new [list rect met3 $x $y -$patch -150 150 150 0]
            } elseif {$oy > $y} {
                lappend new [list rect met3 $x $y -150 -150 150 $patch 0]
            } else {
                lappend new [list rect met3 $x $y -150 -$patch 150 150 0]
            }
        } elseif {$via_index >= 0} {
            lappend drop $via_index
        }
    }
    return [list $drop $new]
}

# Whether met3 metal of the net, other than the pieces skipped, meets a point
proc trunk_rule::met3_at {pieces skip x y} {
    set i -1
    foreach piece $pieces {
        incr i
        if {$i in $skip || $piece eq ""} continue
        switch [lindex $piece 0] {
            seg {
                if {[lindex $piece 1] ne "met3"} continue
                lassign $piece - - ax ay bx by
                if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
                    return 1
                }
            }
            rect {
                if {[lindex $piece 1] ne "met3"} continue
                lassign $piece - - px py dx1 dy1 dx2 dy2
                if {$x >= $px + $dx1 && $x <= $px + $dx2 && $y >= $py + $dy1 && $y <= $py + $dy2} {
                    return 1
                }
            }
            via {
                if {[lindex $piece 2] == $x && [lindex $piece 3] == $y && "met3" in [via_layers [lindex $piece 4]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Faults of a net's wire by metal alone: one count for each part beyond the
# first, for each via side that meets no other metal, and for each island of
# via pads on met2 to met5 smaller than the layer's minimum area. Pins and
# ports count as metal.
proc trunk_rule::faults {net pieces} {
    variable tech
    # Shapes: {layer x1 y1 x2 y2 owner kind}
    set shapes {}
    set owner 0
    foreach piece $pieces {
        incr owner
        if {$piece eq ""} continue
        foreach shape [shapes $net $piece] {
            if {[[$tech findLayer [lindex $shape 0]] getType] ne "ROUTING"} continue
            lappend shapes [concat $shape $owner [lindex $piece 0]]
        }
    }
    foreach iterm [$net getITerms] {
        incr owner
        set transform [[$iterm getInst] getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner pin]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        incr owner
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner pin]
            }
        }
    }
    set count [llength $shapes]
    for {set a 0} {$a < $count} {incr a} {
        set parent($a) $a
        set layer_parent($a) $a
    }
    proc find {array_name a} {
        upvar $array_name up
        while {$up($a) != $a} {
            set up($a) $up($up($a))
            set a $up($a)
        }
        return $a
    }
    # Same-layer touches, and the shapes of one owner (a via's two pads, a pin)
    set met_other {}
    for {set a 0} {$a < $count} {incr a} {
        lassign [lindex $shapes $a] la ax1 ay1 ax2 ay2 oa ka
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            lassign [lindex $shapes $b] lb bx1 by1 bx2 by2 ob kb
            if {$oa == $ob} {
                set parent([find parent $a]) [find parent $b]
                if {$la eq $lb} {
                    set layer_parent([find layer_parent $a]) [find layer_parent $b]
                }
                continue
            }
            if {$la ne $lb} continue
            if {$ax1 <= $bx2 && $ax2 >= $bx1 && $ay1 <= $by2 && $ay2 >= $by1} {
                set parent([find parent $a]) [find parent $b]
                set layer_parent([find layer_parent $a]) [find layer_parent $b]
                set touched($a) 1
                set touched($b) 1
            }
        }
    }
    set faults 0
    # Parts
    set roots {}
    for {set a 0} {$a < $count} {incr a} {
        lappend roots [find parent $a]
    }
    incr faults [expr {[llength [lsort -unique $roots]] - 1}]
    # Via sides that meet nothing
    for {set a 0} {$a < $count} {incr a} {
        if {[lindex $shapes $a 6] eq "via" && ![info exists touched($a)]} {
            incr faults
        }
    }
    # Islands of pads alone under the minimum area
    for {set a 0} {$a < $count} {incr a} {
        set root [find layer_parent $a]
        lassign [lindex $shapes $a] layer x1 y1 x2 y2 - kind
        if {![info exists island($root)]} {
            set island($root) [list $layer $x1 $y1 $x2 $y2 1]
        }
        lassign $island($root) - ix1 iy1 ix2 iy2 pads_only
        if {$kind ne "via"} {
            set pads_only 0
        }
        set island($root) [list $layer [expr {min($ix1, $x1)}] [expr {min($iy1, $y1)}] \
            [expr {max($ix2, $x2)}] [expr {max($iy2, $y2)}] $pads_only]
    }
    foreach root [array names island] {
        lassign $island($root) layer x1 y1 x2 y2 pads_only
        if {!$pads_only || $layer ni {met2 met3 met4 met5}} continue
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set area [expr {double($x2 - $x1) * ($y2 - $y1) / $units / $units}]
        if {$area < [[$tech findLayer $layer] getArea]} {
            incr faults
        }
    }
    return $faults
}

# Move another trunk net's rule piece on met5 that blocks a move of a piece
# of net to a new line, far enough for both to keep the rule's spacing, and
# keep it only if the piece of net then fits there too. The blocker is the
# last one that the check of the piece's move found.
proc trunk_rule::make_room {net pieces i offset all_var} {
    upvar $all_var all_pieces
    set y1 [lindex $pieces $i 3]
    variable blocker_shape
    global trunk_nets
    lassign $blocker_shape layer bx1 by1 bx2 by2 other
    if {$layer ne "met5" || $other eq [$net getName] || $other ni $trunk_nets} {
        return 0
    }
    set block [ord::get_db_block]
    set other_net [$block findNet $other]
    set other_pieces [dict get $all_pieces $other]

    # The other net's rule segment whose metal is the blocker
    set j -1
    set found -1
    foreach piece $other_pieces {
        incr j
        if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ne "met5" || ![lindex $piece end]} continue
        if {[lindex [shapes $other_net $piece] 0] eq [list met5 $bx1 $by1 $bx2 $by2]} {
            set found $j
            break
        }
    }
    if {$found < 0} {
        return 0
    }
    lassign [lindex $other_pieces $found] - - ox1 oy1 ox2 oy2
    if {$oy1 != $oy2 || [joined_inside $other_pieces $found met5 $ox1 $oy1 $ox2 $oy2]} {
        return 0
    }

    # The least move that clears the new line
    set y [expr {$y1 + $offset}]
    set gap [expr {[width $other_net met5 1] + [spacing $other_net met5]}]
    set target [expr {$oy1 >= $y ? $y + $gap : $y - $gap}]
    set other_offset [expr {$target - $oy1}]
    if {abs($other_offset) > 9000 || $other_offset * ($oy1 - $y) < 0} {
        return 0
    }
    lassign [shifted $other_net $other_pieces $found $other_offset] drop new
    set base [faults $other_net $other_pieces]
    if {![all_fit $other_net $new $other_pieces $drop] || ![sound $other_net $other_pieces $drop $new $base]} {
        return 0
    }
    set saved $other_pieces
    apply_change $other_net other_pieces $drop $new

    # Check the piece of net on its new line, and take the other move back if it fails
    lassign [shifted $net $pieces $i $offset] drop_here new_here
    set ok [expr {[all_fit $net $new_here $pieces $drop_here] && [sound $net $pieces $drop_here $new_here [faults $net $pieces]]}]
    if {!$ok} {
        foreach piece $new {
            foreach shape [shapes $other_net $piece] {
                remove_shape {*}$shape $other
            }
        }
        foreach index $drop {
            index_piece $other_net [lindex $saved $index]
        }
        return 0
    }
    dict set all_pieces $other $other_pieces
    return 1
}

proc trunk_rule::shifted {net pieces i offset} {
    variable via_up
    lassign [lindex $pieces $i] - layer x1 y1 x2 y2
    set y [expr {$y1 + $offset}]
    set drop [list $i]
    set new [list [list seg met5 $x1 $y $x2 $y 1]]
    if {$layer eq "met3"} {
        lassign [met3_ends $pieces $i] end_drop end_new
        lappend drop {*}$end_drop
        lappend new {*}$end_new
    }
    foreach x [list $x1 $x2] {
        if {$layer eq "met5"} {
            set via_index [via_index $pieces $x $y1 M4M5_PR]
            set others [met5_at $pieces $i $x $y1]
            if {$via_index >= 0 && !$others} {
                lappend drop $via_index
            } elseif {$via_index < 0} {
                lappend new [list via met4 $x $y1 M4M5_PR 0]
            }
        }
        if {$offset != 0 && ![met4_covers $pieces $x $y1 $y]} {
            lappend new [list seg met4 $x $y1 $x $y 1]
        }
        if {![has_via $pieces $x $y M4M5_PR]} {
            lappend new [list via met4 $x $y M4M5_PR 0]
        }
    }
    return [list $drop $new]
}

# Whether a met4 segment of the net runs over the whole span from y1 to y2 at x
proc trunk_rule::met4_covers {pieces x y1 y2} {
    foreach piece $pieces {
        if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ne "met4"} continue
        lassign $piece - - ax ay bx by
        if {$ax == $x && $bx == $x && min($ay, $by) <= min($y1, $y2) && max($ay, $by) >= max($y1, $y2)} {
            return 1
        }
    }
    return 0
}

# Index of a via of the net at a point, or -1
proc trunk_rule::via_index {pieces x y via} {
    set i 0
    foreach piece $pieces {
        if {[lindex $piece 0] eq "via" && [lindex $piece 2] == $x && [lindex $piece 3] == $y && [lindex $piece 4] eq $via} {
            return $i
        }
        incr i
    }
    return -1
}

# Whether met5 metal of the net other than piece skip meets a point
proc trunk_rule::met5_at {pieces skip x y} {
    set i -1
    foreach piece $pieces {
        incr i
        if {$i == $skip || [lindex $piece 1] ne "met5"} continue
        switch [lindex $piece 0] {
            seg {
                lassign $piece - - ax ay bx by
                if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
                    return 1
                }
            }
            rect {
                lassign $piece - - px py dx1 dy1 dx2 dy2
                if {$x >= $px + $dx1 && $x <= $px + $dx2 && $y >= $py + $dy1 && $y <= $py + $dy2} {
                    return 1
                }
            }
            via {
                # A via written on a met5 path goes down to met4
                if {[lindex $piece 2] == $x && [lindex $piece 3] == $y && [lindex $piece 4] ne "M4M5_PR"} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc trunk_rule::run {} {
    variable tech
    variable reach
    variable via_up
    variable index
    global trunk_nets flow_dir
    # The index is built anew on each call
    array unset index
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # Two rows, as the trunk report allows for the way into a pin
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set reach [expr {2 * $row_height}]

    # The library's vias up to met4, one a layer
    set via_up [dict create met2 {met2 M2M3_PR met3 M3M4_PR} met3 {met3 M3M4_PR}]
    foreach name {M2M3_PR M3M4_PR} {
        if {[$tech findVia $name] eq "NULL"} {
            error "trunk_rule: via $name not in the technology"
        }
    }

    # Each trunk net's pieces, and the area that redrawn pieces can reach
    set all_pieces [dict create]
    set areas {}
    foreach name $trunk_nets {
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "trunk_rule: trunk net $name has no wire"
        }
        if {[$net getNonDefaultRule] eq "NULL"} {
            error "trunk_rule: trunk net $name has no non-default rule"
        }
        set pieces [decode $wire]
        dict set all_pieces $name $pieces
        foreach piece $pieces {
            if {[lindex $piece 0] eq "seg" && [length $piece] > $reach} {
                lassign $piece - - x1 y1 x2 y2
                lappend areas [list [expr {min($x1, $x2) - 20000}] [expr {min($y1, $y2) - 20000}] \
                    [expr {max($x1, $x2) + 20000}] [expr {max($y1, $y2) + 20000}]]
            }
        }
    }

    # Index the metal of other nets near those pieces on met1 to met5
    variable near_bins
    variable bin
    array unset near_bins
    foreach area $areas {
        lassign $area ax1 ay1 ax2 ay2
        for {set bx [expr {$ax1 / $bin}]} {$bx <= $ax2 / $bin} {incr bx} {
            for {set by [expr {$ay1 / $bin}]} {$by <= $ay2 / $bin} {incr by} {
                set near_bins($bx,$by) 1
            }
        }
    }
    set layers {met1 via met2 via2 met3 via3 met4 via4 met5}
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getName] in $trunk_nets} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![near [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} continue
                if {[$sbox isVia]} {
                    foreach shape [$sbox getViaBoxes] {
                        set layer [[$shape getTechLayer] getName]
                        if {$layer ni $layers} continue
                        add_shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$net getName]
                        incr count
                    }
                } else {
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni $layers} continue
                    add_shape $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]
                    incr count
                }
            }
        }
    }
    # Ports
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers} {
                    add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$bterm getNet] getName]
                    incr count
                }
            }
        }
    }
    # SRAMs and other blocks: their whole outline on every layer that they use,
    # with the layers above their own left free
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set used {}
        foreach obs [$master getObstructions] {
            lappend used [[$obs getTechLayer] getName]
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend used [[$box getTechLayer] getName]
                }
            }
        }
        set bbox [$inst getBBox]
        foreach layer [lsort -unique $used] {
            if {$layer in $layers} {
                add_shape $layer [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] [$inst getName]
                incr count
            }
        }
    }
    # Routing blockages
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [[$box getTechLayer] getName]
        if {$layer in $layers} {
            add_shape $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] blockage
            incr count
        }
    }
    # Cells' pins and obstructions on met1, where via stacks land
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set bbox [$inst getBBox]
        if {![near [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set owner [expr {$net eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$net getName]}]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ni $layers} continue
                    set rect [$box getBox]
                    $transform apply $rect
                    add_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
                    incr count
                }
            }
        }
        foreach obs [$master getObstructions] {
            set layer [[$obs getTechLayer] getName]
            if {$layer ni $layers} continue
            set rect [$obs getBox]
            $transform apply $rect
            add_shape $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]
            incr count
        }
    }
    # The trunk nets' own metal as routed
    dict for {name pieces} $all_pieces {
        set net [$block findNet $name]
        foreach piece $pieces {
            index_piece $net $piece
        }
    }
    puts "trunk_rule: $count shapes of other nets indexed near [llength $areas] long pieces"

    # Redraw each long piece that is off the rule, where the rule fits
    # New pieces go to the end of the net's list, and a piece taken out is
    # left as an empty entry.
    set widened 0
    set lifted 0
    set moved 0
    set pairs 0
    set changed_nets {}
    # A second pass takes up what the first left, now that moved pieces have
    # made room
    foreach pass {1 2} {
    set left {}
    foreach name [dict keys $all_pieces] {
        set pieces [dict get $all_pieces $name]
        set net [$block findNet $name]
        set changed 0
        set base [faults $net $pieces]
        for {set i 0} {$i < [llength $pieces]} {incr i} {
            set piece [lindex $pieces $i]
            if {[lindex $piece 0] ne "seg" || [length $piece] <= $reach} continue
            lassign $piece - layer x1 y1 x2 y2 rule
            if {$rule && $layer in {met4 met5}} continue
            set where "$name $layer [expr {[length $piece] / 1000.0}] um at ([expr {$x1 / 1000.0}], [expr {$y1 / 1000.0}])"
            set horizontal [expr {$y1 == $y2}]

            # The same line at the rule's width: met4 and met5 widened, met2
            # and met3 lifted to met4 with a via stack at each end
            if {$layer in {met4 met5}} {
                set new [list [list seg $layer $x1 $y1 $x2 $y2 1]]
                set drop [list $i]
            } elseif {$layer in {met2 met3} && ![joined_inside $pieces $i $layer $x1 $y1 $x2 $y2]} {
                set new [list [list seg met4 $x1 $y1 $x2 $y2 1]]
                set drop [list $i]
                if {$layer eq "met3"} {
                    lassign [met3_ends $pieces $i] end_drop end_new
                    lappend drop {*}$end_drop
                    lappend new {*}$end_new
                } else {
                    foreach {x y} [list $x1 $y1 $x2 $y2] {
                        foreach {from via} [dict get $via_up $layer] {
                            if {![has_via $pieces $x $y $via]} {
                                lappend new [list via $from $x $y $via 0]
                            }
                        }
                    }
                }
            } else {
                set new {}
            }
            set blocked ""
            if {$new ne "" && [all_fit $net $new $pieces $drop] && [sound $net $pieces $drop $new $base]} {
                apply_change $net pieces $drop $new
                set base [faults $net $pieces]
                if {$layer in {met4 met5}} { incr widened } else { incr lifted }
                set changed 1
                continue
            }
            if {$new ne ""} {
                set blocked $trunk_rule::blocker
            }

            # A horizontal met3 or met5 piece on met5 at the rule's width, on
            # its own line or moved off it by up to 9 um, with a met4 riser at
            # each end
            if {$horizontal && $layer in {met3 met5} && ![joined_inside $pieces $i $layer $x1 $y1 $x2 $y2]} {
                set done 0
                foreach offset [offsets] {
                    if {$offset == 0 && $layer eq "met5"} continue
                    lassign [shifted $net $pieces $i $offset] drop new
                    if {[all_fit $net $new $pieces $drop] && [sound $net $pieces $drop $new $base]} {
                        apply_change $net pieces $drop $new
                        set base [faults $net $pieces]
                        incr moved
                        set changed 1
                        set done 1
                        break
                    }
                    # Make room by moving the other trunk net's met5 piece in
                    # the way, in the last pass only
                    if {$pass == 2 && [make_room $net $pieces $i $offset all_pieces]} {
                        lassign [shifted $net $pieces $i $offset] drop new
                        apply_change $net pieces $drop $new
                        set base [faults $net $pieces]
                        lappend changed_nets [lindex $trunk_rule::blocker_shape 5]
                        incr moved
                        incr pairs
                        set changed 1
                        set done 1
                        break
                    }
                }
                if {$done} continue
            }
            if {$new eq "" && $blocked eq ""} {
                lappend left "$where: joined between its ends or below met2, not redrawn"
            } else {
                lappend left "$where: the rule's metal comes too near $blocked, and no move within 9 um fits"
            }
        }
        if {$changed} {
            dict set all_pieces $name $pieces
            lappend changed_nets $name
        }
    }
    }
    # Tidy each changed net's own wire
    set joined 0
    set trimmed 0
    set pruned 0
    foreach name [lsort -unique $changed_nets] {
        set net [$block findNet $name]
        set pieces [dict get $all_pieces $name]
        incr joined [join_overlaps $net pieces]
        incr trimmed [trim_ends $net pieces]
        incr pruned [prune $net pieces]
        encode $net [lsearch -all -inline -not -exact $pieces {}]
    }
    puts "trunk_rule: $joined pieces over another of the net joined, $trimmed open ends cut back to a joint, $pruned segments left open at one end taken out"
    set file [open $flow_dir/reports/trunk_rule_left.txt w]
    puts $file "# Trunk pieces longer than two rows left off the rule by flow/trunk_rule.tcl"
    foreach line $left {
        puts $file $line
    }
    close $file
    puts "trunk_rule: $widened pieces widened to the rule on met4 and met5, $lifted lifted from met2 and met3 to met4, $moved moved onto met5 at the rule ($pairs of them beside a piece of another net moved to make room), [llength $left] left (reports/trunk_rule_left.txt)"
}
