# The trunk ECO's site test on a bad input
#
# On the trunk stage's database, the site test of flow/trunk_eco.tcl must
# pass a clock gate of the trunk where it stands, and fail the same gate put
# back under another trunk net's met5 wire at the rule, naming that net.
# The script fails if no gate passes where it stands, if the test passes any
# of the bad sites tried, or if none of them fails on that met5 wire (a bad
# site may fail first on a strap beside it).
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/6_trunk.odb
source $flow_dir/clock_trunk.tcl
source flow/trunk_rule.tcl
source flow/trunk_reroute.tcl
source flow/trunk_eco.tcl
set block [ord::get_db_block]
set trunk_rule::tech [ord::get_db_tech]
set trunk_rule::reach [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
trunk_eco::init
trunk_eco::read_floor
trunk_eco::build_index

# Horizontal met5 wires at the rule of 20 um or more, one a trunk net
set wires {}
foreach name $trunk_nets {
    foreach piece [trunk_rule::decode [[$block findNet $name] getWire]] {
        lassign $piece kind layer x1 y1 x2 y2 rule
        if {$kind ne "seg" || $layer ne "met5" || !$rule || $y1 != $y2 || abs($x2 - $x1) < 20000} continue
        lappend wires [list $name [expr {($x1 + $x2) / 2}] $y1]
        break
    }
}

# Gates of the trunk with one trunk pin that pass where they stand
set tried 0
set caught 0
set by_wire 0
set failed 0
foreach name $trunk_nets {
    if {$tried >= 5} break
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        set pins [trunk_eco::cell_pins $inst]
        if {[llength $pins] != 1} continue
        set exclude [trunk_eco::cell_nets $inst]
        set box [$inst getBBox]
        set here [trunk_eco::site_columns [$box xMin] [$box yMin] $pins $exclude]
        if {[lindex $here 0] eq "fail"} continue

        # The bad site: the row that puts the pin nearest the middle of a
        # met5 wire of another net
        set wire [lindex $wires [expr {$tried % [llength $wires]}]]
        if {[lindex $wire 0] in $exclude} {
            set wire [lindex $wires [expr {($tried + 1) % [llength $wires]}]]
        }
        lassign $wire other wire_x wire_y
        lassign [lindex $pins 0] - px1 px2 py
        set best ""
        foreach row_y $trunk_eco::row_keys {
            lassign [dict get $trunk_eco::rows $row_y] orient
            set row_pins [trunk_eco::oriented $pins $orient [$box getDY]]
            set pin_y [expr {$row_y + [lindex $row_pins 0 3]}]
            if {$best eq "" || abs($pin_y - $wire_y) < abs([lindex $best 1] - $wire_y)} {
                set best [list $row_y $pin_y $row_pins]
            }
        }
        lassign $best row_y pin_y row_pins
        set x [expr {$wire_x - ($px1 + $px2) / 2}]
        set result [trunk_eco::site_columns $x $row_y $row_pins $exclude]
        incr tried
        if {[lindex $result 0] eq "fail"} {
            incr caught
            if {[string match "*met5 of $other" [lindex $result 1]]} {
                incr by_wire
            }
            puts "trunk_eco_fault: [$inst getName] passes where it stands; put under the met5 of $other at ([trunk_eco::um $wire_x], [trunk_eco::um $wire_y]) it fails: [lindex $result 1]"
        } else {
            set failed 1
            puts "trunk_eco_fault: [$inst getName] put under the met5 of $other at ([trunk_eco::um $wire_x], [trunk_eco::um $wire_y]) passes the site test, NOT caught"
        }
        break
    }
}
if {$tried == 0} {
    puts "trunk_eco_fault: no gate of the trunk passes the site test where it stands"
    exit 1
}
puts "trunk_eco_fault: $caught of $tried bad sites caught, $by_wire of them by the other net's met5 wire"
if {$by_wire == 0} {
    puts "trunk_eco_fault: no bad site was caught by the met5 wire that it lies under"
    set failed 1
}
exit $failed
