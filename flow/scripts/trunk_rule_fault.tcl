# Trunk rule guard on damaged wires

# The redraw keeps a change only where the net's wire has no more faults than
# before, so the fault count must rise on each damage below, or the script
# fails. The same holds for the reroute's spacing check further down.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/6_trunk.odb
source $flow_dir/clock_trunk.tcl
source flow/trunk_rule.tcl
set trunk_rule::tech [[ord::get_db] getTech]
set block [ord::get_db_block]
set failed 0

# Check one damage of one net's pieces
proc expect_rise {name label pieces damaged} {
    global block failed
    set net [$block findNet $name]
    set before [trunk_rule::faults $net $pieces]
    set after [trunk_rule::faults $net $damaged]
    if {$after > $before} {
        puts "trunk_rule_fault: $name, $label: $before faults, $after after, caught"
    } else {
        puts "trunk_rule_fault: $name, $label: $before faults, $after after, NOT caught"
        set failed 1
    }
}

# Damage the first trunk nets at a via on met4 and their longest met5 segment
# Only a segment of 10 um or more is cut, since the met5 pads of the vias at
# the ends of a short one overlap and keep the net whole without it.
set tried 0
foreach name $trunk_nets {
    set pieces [trunk_rule::decode [[$block findNet $name] getWire]]
    set via [lsearch -regexp $pieces {^via met4 .* M4M5_PR}]
    set segment -1
    set longest [expr {10 * [$block getDbUnitsPerMicron] - 1}]
    set i -1
    foreach piece $pieces {
        incr i
        if {[lindex $piece 0] ne "seg" || [lindex $piece 1] ne "met5"} continue
        if {[trunk_rule::length $piece] > $longest} {
            set longest [trunk_rule::length $piece]
            set segment $i
        }
    }
    if {$via < 0 || $segment < 0} continue

    # Take out a via between met4 and met5
    expect_rise $name "via taken out" $pieces [lreplace $pieces $via $via]

    # Cut the segment to a stub at one end
    lassign [lindex $pieces $segment] - layer x1 y1 x2 y2 rule
    set stub [list seg met5 $x1 $y1 [expr {$x1 + ($x2 > $x1 ? 1 : ($x2 < $x1 ? -1 : 0))}] \
        [expr {$y1 + ($y2 > $y1 ? 1 : ($y2 < $y1 ? -1 : 0))}] $rule]
    expect_rise $name "segment cut" $pieces [lreplace $pieces $segment $segment $stub]

    # Leave a lone via pad, under the minimum area, beside the wire
    expect_rise $name "lone via" $pieces [concat $pieces [list [list via met4 [expr {$x1 + 50000}] $y1 M4M5_PR 0]]]
    if {[incr tried] == 3} break
}
if {$tried < 3} {
    puts "trunk_rule_fault: only $tried trunk nets with a via and a met5 segment"
    set failed 1
}

# The reroute keeps a new route only where it keeps the rule's spacing, so
# its spacing check must refuse a met5 wire at the rule laid 2 um from a
# strap of the grid, next to the first trunk nets' drivers
source flow/trunk_reroute.tcl
set trunk_rule::reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set straps [trunk_reroute::grid_metal met5]
set tried 0
foreach name $trunk_nets {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach obstruction [trunk_reroute::lay_map $net] {
        odb::dbObstruction_destroy $obstruction
    }
    set box [[$driver getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set best ""
    foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx1 > $x || $sx2 < $x + 10000} continue
        if {$best eq "" || abs($sy2 - $y) < abs([lindex $best 3] - $y)} {
            set best $strap
        }
    }
    if {$best eq ""} continue
    set half [expr {[trunk_rule::width $net met5 1] / 2}]
    set wire_y [expr {[lindex $best 3] + 2000 + $half}]
    set pieces [trunk_rule::decode [$net getWire]]
    set damaged [concat $pieces [list [list seg met5 $x $wire_y [expr {$x + 10000}] $wire_y 1]]]
    if {![trunk_reroute::spaced $net $pieces]} {
        puts "trunk_rule_fault: $name, the wire as it stands: refused by the reroute's spacing check, so the check proves nothing here"
        set failed 1
    }
    if {[trunk_reroute::spaced $net $damaged]} {
        puts "trunk_rule_fault: $name, met5 at the rule 2 um from a strap: passed the reroute's spacing check, NOT caught"
        set failed 1
    } else {
        puts "trunk_rule_fault: $name, met5 at the rule 2 um from a strap: refused by the reroute's spacing check, caught"
    }
    if {[incr tried] == 3} break
}
if {$tried < 3} {
    puts "trunk_rule_fault: only $tried trunk nets beside a met5 strap"
    set failed 1
}
if {$failed} {
    puts "trunk_rule_fault: FAIL"
    exit 1
}
puts "trunk_rule_fault: every damage caught"
