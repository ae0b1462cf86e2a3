# Damaged floorplan for the check's own test

# Moves the source SRAM 30 um from the west core edge, turns the writeback
# SRAM upside down and moves one through-bus pin off its bit's height, then
# writes the copy that check_floorplan.tcl must fail on.
read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set source [$block findInst u_src_ram.u_macro]
lassign [$source getLocation] x y
$source setPlacementStatus PLACED
$source setLocation [expr {[$core xMin] + 30 * $dbu}] $y
set writeback [$block findInst u_wb_ram.u_macro]
$writeback setPlacementStatus PLACED
$writeback setOrient MX
set pin [lindex [[$block findBTerm {cap_wr_out[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr {$y1 + 680}] $x2 [expr {$y2 + 680}]
write_db $::env(FAULT_DB)
puts "floorplan_fault: wrote $::env(FAULT_DB)"
