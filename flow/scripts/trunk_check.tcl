# Router check of the trunk wiring

# Arguments by environment: CHECK_DB, the database to check; CHECK_TRUNK, the
# list of trunk nets that the tree stage writes; CHECK_OUT, the folder for the
# router's report, the list of places and the shapes round each; CHECK_PLACES,
# optionally, an earlier list whose places are described and drawn again.
# The script fails when a violation lies on a trunk net, or when the check
# cannot run or its report cannot be read.
source flow/settings.tcl
set out $::env(CHECK_OUT)
file mkdir $out
read_db $::env(CHECK_DB)
source $::env(CHECK_TRUNK)
source flow/trunk_rule.tcl
set trunk_rule::tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Run the router's own check through the tools' hook
if {![info exists ::env(FLOW_HOOKS)] || ![file exists $::env(FLOW_HOOKS)/wire_check.tcl]} {
    puts "trunk_check: FAIL, no wiring check hook (FLOW_HOOKS/wire_check.tcl)"
    exit 1
}
source $::env(FLOW_HOOKS)/wire_check.tcl
set report $out/router_check.rpt
file delete $report
{*}$wire_check_command $report
if {![file exists $report]} {
    puts "trunk_check: FAIL, the check wrote no report $report"
    exit 1
}

# Read the report: a type line, a sources line and a box line a violation
set violations {}
set file [open $report]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^violation type: (\S+)$} $line - type]} {
        set sources {}
    } elseif {[regexp {^\s+srcs: (.*)$} $line - words]} {
        foreach word $words {
            if {[string match net:* $word]} {
                lappend sources [string range $word 4 end]
            }
        }
    } elseif {[regexp {^\s+bbox = \( ([-0-9.]+), ([-0-9.]+) \) - \( ([-0-9.]+), ([-0-9.]+) \) on Layer (\S+)$} $line - x1 y1 x2 y2 layer]} {
        lappend violations [list $type $sources [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $layer]
    } elseif {[string trim $line] ne ""} {
        close $file
        puts "trunk_check: FAIL, line $line_number of $report not understood: $line"
        exit 1
    }
}
close $file

# Sort them: on trunk nets, kept by place; on other nets, counted by type
set is_trunk [dict create]
foreach name $trunk_nets {
    dict set is_trunk $name 1
}
set places [dict create]
set others [dict create]
set on_trunk 0
foreach violation $violations {
    lassign $violation type sources x y layer
    set trunk_sources {}
    foreach name $sources {
        if {[dict exists $is_trunk $name]} {
            lappend trunk_sources $name
        }
    }
    if {$trunk_sources eq ""} {
        dict incr others $type
        continue
    }
    incr on_trunk
    foreach name $trunk_sources {
        dict lappend places [list $name $layer $x $y] $type
    }
}
set other_text [join [lmap {type count} $others { string cat "$count $type" }] ", "]
puts "trunk_check: [llength $violations] violations, $on_trunk on trunk nets at [dict size $places] places; on other nets: [expr {$other_text eq "" ? "none" : $other_text}]"

# Add the places of an earlier list that this check no longer finds
if {[info exists ::env(CHECK_PLACES)] && $::env(CHECK_PLACES) ne ""} {
    set file [open $::env(CHECK_PLACES)]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign [split $line \t] name x y layer
        set key [list $name $layer $x $y]
        if {![dict exists $places $key]} {
            dict set places $key {}
        }
    }
    close $file
}

# Describe a segment for the list
proc piece_text {piece} {
    global units
    lassign $piece - layer x1 y1 x2 y2 rule
    set width [expr {$rule ? "at the rule" : "at minimum width"}]
    return [format "%s %s from (%.2f, %.2f) to (%.2f, %.2f)" $layer $width \
        [expr {double($x1) / $units}] [expr {double($y1) / $units}] [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}

# Describe each place from the net's own wire on the layer's line through it
set window [expr {6 * $units}]
set list_file [open $out/trunk_check.txt w]
set table_file [open $out/trunk_check.tsv w]
set shapes_file [open $out/trunk_check_shapes.tsv w]
puts $list_file "# Violations of the router's check on trunk nets, from flow/scripts/trunk_check.tcl on $::env(CHECK_DB)"
puts $table_file "# net\tx\ty\tlayer\tcheck\tkind"
puts $shapes_file "# place\tlayer\trole\tname\tx1\ty1\tx2\ty2"
set place_number 0
foreach key [lsort -dictionary [dict keys $places]] {
    lassign $key name layer x y
    set types [dict get $places $key]
    set net [$block findNet $name]
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set pieces [trunk_rule::decode [$net getWire]]
    incr place_number

    # Segments of the net on the layer whose line passes through the point
    set on_line {}
    set i -1
    foreach piece $pieces {
        incr i
        if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ne $layer} continue
        set line [trunk_rule::line_of $piece]
        if {$line eq ""} continue
        lassign $line axis fixed low high
        set along [expr {$axis eq "v" ? $py : $px}]
        set across [expr {$axis eq "v" ? $px : $py}]
        if {$across == $fixed && $along >= $low && $along <= $high} {
            lappend on_line $i
        }
    }

    # Pieces of the net over each other on that line
    set kinds {}
    foreach a $on_line {
        foreach b $on_line {
            if {$b <= $a} continue
            lassign [trunk_rule::line_of [lindex $pieces $a]] axis_a fixed_a low_a high_a
            lassign [trunk_rule::line_of [lindex $pieces $b]] axis_b fixed_b low_b high_b
            if {$axis_a ne $axis_b} continue
            set shared [expr {min($high_a, $high_b) - max($low_a, $low_b)}]
            if {$shared <= 0} continue
            lappend kinds [format "%.2f um of the net's own %s laid twice: %s over %s" [expr {double($shared) / $units}] \
                $layer [piece_text [lindex $pieces $a]] [piece_text [lindex $pieces $b]]]
        }
    }

    # Ends of the net's metal on that line that meet no other metal of the net
    # The pieces on the line are taken as one run from its lowest to its
    # highest point, so that a piece over another does not hide an open end.
    if {$on_line ne ""} {
        set run_low ""
        set run_high ""
        set run_pieces $pieces
        foreach i $on_line {
            lassign [trunk_rule::line_of [lindex $pieces $i]] axis fixed low high
            set run_low [expr {$run_low eq "" ? $low : min($run_low, $low)}]
            set run_high [expr {$run_high eq "" ? $high : max($run_high, $high)}]
            lset run_pieces $i {}
        }
        set run [trunk_rule::seg_on $layer $axis $fixed $run_low $run_high 1]
        lappend run_pieces $run
        set run_index [expr {[llength $run_pieces] - 1}]
        set joints [trunk_rule::joints $run_pieces $run_index]
        foreach end [list $run_low $run_high] {
            lassign [trunk_rule::point_on $axis $fixed $end] ex ey
            if {[trunk_rule::met_at $run_pieces $run_index $layer $ex $ey]} continue
            set nearest ""
            foreach position $joints {
                if {$nearest eq "" || abs($position - $end) < abs($nearest - $end)} {
                    set nearest $position
                }
            }
            if {$nearest eq ""} {
                lappend kinds [format "the net's %s on this line meets nothing of the net" $layer]
            } else {
                lassign [trunk_rule::point_on $axis $fixed $nearest] jx jy
                lappend kinds [format "the net's %s on this line ends at (%.2f, %.2f) in nothing, %.2f um past the nearest joint at (%.2f, %.2f)" \
                    $layer [expr {double($ex) / $units}] [expr {double($ey) / $units}] [expr {double(abs($end - $nearest)) / $units}] \
                    [expr {double($jx) / $units}] [expr {double($jy) / $units}]]
            }
        }
    }
    if {$kinds eq ""} {
        set kinds [list "no piece of the net lies over another or ends open on this line"]
    }
    set check [expr {$types eq "" ? "none now" : [join $types ", "]}]
    puts $list_file "place $place_number: $name at ($x, $y) on $layer, check: $check"
    foreach kind $kinds {
        puts $list_file "  $kind"
    }
    puts $table_file [join [list $name $x $y $layer $check [join $kinds "; "]] \t]

    # Shapes round the place for its picture: the net's own pieces one by one,
    # the other trunk nets, the grid and the cells with their pins
    set x1 [expr {$px - $window}]
    set y1 [expr {$py - $window}]
    set x2 [expr {$px + $window}]
    set y2 [expr {$py + $window}]
    puts $shapes_file [join [list $place_number window "$name at ($x, $y)" $check $x1 $y1 $x2 $y2] \t]
    puts $shapes_file [join [list $place_number marker $name $check $px $py $px $py] \t]
    foreach other $trunk_nets {
        set other_net [$block findNet $other]
        if {[$other_net getWire] eq "NULL"} continue
        set role [expr {$other eq $name ? "net" : "trunk"}]
        foreach piece [trunk_rule::decode [$other_net getWire]] {
            foreach shape [trunk_rule::shapes $other_net $piece] {
                lassign $shape shape_layer sx1 sy1 sx2 sy2
                if {$sx2 < $x1 || $sx1 > $x2 || $sy2 < $y1 || $sy1 > $y2} continue
                puts $shapes_file [join [list $place_number $shape_layer $role $other $sx1 $sy1 $sx2 $sy2] \t]
            }
        }
    }
    foreach supply [$block getNets] {
        if {[$supply getSigType] ni {POWER GROUND}} continue
        foreach swire [$supply getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
                if {[$box isVia]} {
                    set boxes [$box getViaBoxes]
                } else {
                    set boxes [list $box]
                }
                foreach shape $boxes {
                    puts $shapes_file [join [list $place_number [[$shape getTechLayer] getName] grid [$supply getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \t]
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
        puts $shapes_file [join [list $place_number cell cell "[$inst getName] ([[$inst getMaster] getName])" \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        set transform [$inst getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [$geometry getBox]
                $transform apply $rect
                puts $shapes_file [join [list $place_number [[$geometry getTechLayer] getName] pin [[$iterm getMTerm] getName] \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
            }
        }
    }
}
close $list_file
close $table_file
close $shapes_file
puts "trunk_check: [dict size $places] places described in $out/trunk_check.txt"
if {$on_trunk > 0} {
    puts "trunk_check: FAIL, $on_trunk violations on trunk nets"
    exit 1
}
puts "trunk_check: PASS, no violation on a trunk net"
