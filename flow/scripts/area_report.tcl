# Cell area of a stage's database and the outline that 55% utilization gives

# Reads AREA_DB (an .odb) and prints the area of standard cells, taps and
# SRAMs, fill and decap aside, the core and die that the plan's formula
# (cells, taps and macros over 0.55, a 1.3:1 rectangle, the die 20 um larger
# on each side) gives, and the present core for comparison.
set block_db $::env(AREA_DB)
read_db $block_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0.0
set taps 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[string match *tapvpwrvgnd* $name]} {
        set taps [expr {$taps + $area}]
    } elseif {[string match *__fill_* $name] || [string match *__decap_* $name] || [string match *__fakediode* $name]} {
        continue
    } else {
        set cells [expr {$cells + $area}]
        incr count
    }
}
set need [expr {($cells + $taps + $macros) / 0.55}]
set core_h [expr {sqrt($need / 1.3)}]
set core_w [expr {1.3 * $core_h}]
set core [$block getCoreArea]
set present_w [expr {[$core dx] / double($dbu)}]
set present_h [expr {[$core dy] / double($dbu)}]
puts [format "area_report: %s" [file tail $block_db]]
puts [format "area_report: standard cells %d, %.0f um2" $count $cells]
puts [format "area_report: taps %.0f um2, SRAMs %.0f um2" $taps $macros]
puts [format "area_report: 55%% core %.0f um2, %.0f x %.0f um; die %.0f x %.0f um" \
    $need $core_w $core_h [expr {$core_w + 40}] [expr {$core_h + 40}]]
set die [$block getDieArea]
puts [format "area_report: present core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $present_w $present_h [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {100.0 * ($cells + $taps + $macros) / ($present_w * $present_h)}]]
