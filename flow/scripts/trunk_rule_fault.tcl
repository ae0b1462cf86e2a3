# Trunk rule guard on damaged wires

# The redraw keeps a change only where the net's wire has no more faults than
# before, so the fault count must rise on each damage below, or the script
# fails.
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
set tried 0
foreach name $trunk_nets {
    set pieces [trunk_rule::decode [[$block findNet $name] getWire]]
    set via [lsearch -regexp $pieces {^via met4 .* M4M5_PR}]
    set segment -1
    set longest 0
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
if {$failed} {
    puts "trunk_rule_fault: FAIL"
    exit 1
}
puts "trunk_rule_fault: every damage caught"
