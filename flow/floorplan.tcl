# Floorplan of venc

set stage_input ""
source flow/open.tcl

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design venc
read_sdc constraints/venc_func.sdc
source $platform_dir/setRC.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the area that the core holds, flops at the size of their scan twins
source flow/scan_map.tcl
set cell_area 0.0
set macro_area 0.0
set macro_keepout_area 0.0
set keepout 6.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set macro_keepout_area [expr {$macro_keepout_area + ($width + 2 * $keepout) * ($height + 2 * $keepout)}]
        continue
    }
    set name [$master getName]
    if {[dict exists $scan_twins $name]} {
        set master [$db findMaster [dict get $scan_twins $name]]
        set width [expr {[$master getWidth] / double($dbu)}]
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# Size the core so that cells, taps and macros fill 55% of it, at 1.3:1
# Taps stand every 28 um in each row (14 um checkerboard), 0.46 um wide, and
# only in the rows outside the macros' keep-outs.
set utilization 0.55
set aspect 1.3
set site_width 0.46
set row_height 2.72
set tap_share [expr {$site_width / 28.0}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $macro_keepout_area) / ($utilization - $tap_share)}]
if {[info exists ::env(CORE_AREA_UM2)] && $::env(CORE_AREA_UM2) ne ""} {
    puts "floorplan: core area set to $::env(CORE_AREA_UM2) um2 in place of [format %.0f $core_area] um2"
    set core_area $::env(CORE_AREA_UM2)
}
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

# Lay the core 20 um inside the die, on the site and row grid
set core_x0 [expr {44 * $site_width}]
set core_y0 [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/make_tracks.tcl

# Stack the SRAMs in four rows: port bands of 110 um at the north and south
# edges, 60 um channels, and the through-bus corridor of 200 um at mid-height
# with 60 um of pin escape on each side
set band 110.0
set channel 60.0
set corridor 200.0
set escape 60.0
set side 50.0
set ram_width 683.1
set ram_height 416.54
set nbr_width 479.78
set mid_y [expr {$core_height / 2}]

# Put each row's top edge 1.2 um above a 6.9 um line of the routing grid,
# where SRAM pins routed without overflow; rows above the corridor move down
# and rows below it move up, and each row counts from the one before, so that
# no channel or band shrinks
set gcell 6.9
proc grid_top {top direction} {
    global gcell
    set lines [expr {($top - 1.2) / $gcell}]
    set lines [expr {$direction eq "down" ? floor($lines) : ceil($lines)}]
    expr {$lines * $gcell + 1.2}
}
set top_a [grid_top [expr {$core_y0 + $core_height - $band}] down]
set top_b [grid_top [expr {$top_a - $ram_height - $channel}] down]
set top_d [grid_top [expr {$core_y0 + $band + $ram_height}] up]
set bottom_c [expr {$top_d + $channel}]
if {$top_b - $ram_height < $core_y0 + $mid_y + $corridor / 2 + $escape || \
        [grid_top [expr {$bottom_c + $ram_height}] up] > $core_y0 + $mid_y - $corridor / 2 - $escape} {
    error "floorplan: a core $core_height um tall cannot hold four SRAM rows around the corridor"
}
set east_x [expr {$core_width - $side - $ram_width}]
set ram_pitch [expr {ceil(($ram_width + $channel) / $site_width) * $site_width}]
set bs_row_width [expr {3 * $ram_pitch + $ram_width}]
set bs_x [expr {round(($core_width - $bs_row_width) / 2 / $site_width) * $site_width}]

# Place each SRAM by its wrapper instance
# Port 0 (din0, dout0, wmask0) lies on the bottom edge and port 1 (dout1) on the
# top edge in R0, so the orientation turns each port towards its owner:
# source and reference (MX) write from the north stream registers and are read
# by the lanes below, writeback (R0) is written from the core and read to the
# north pins, coefficients (MX) are written from above and read by the entropy
# coder below the corridor, the line-above SRAMs (above_y MX, above_c R0) turn
# their read port to the lanes beside the corridor and their write port to the
# channel, the neighbour SRAM faces port 0 to the open floor, and the bitstream
# row (MX) is written from the rate unit above and read to the south pins.
set ram_places {
    u_src_ram      side                         a MX
    u_ref_ram      {side + ram_pitch}           a MX
    u_wb_ram       east_x                       a R0
    u_above_y_ram  side                         b MX
    u_coef_ram     east_x                       b MX
    u_above_c_ram  side                         c R0
    u_nbr_ram      {core_width - side - nbr_width} c MX
    u_bs_ram0      bs_x                         d MX
    u_bs_ram1      {bs_x + ram_pitch}           d MX
    u_bs_ram2      {bs_x + 2 * ram_pitch}       d MX
    u_bs_ram3      {bs_x + 3 * ram_pitch}       d MX
}

# Snap each SRAM up to the site grid, which keeps the channels at 60 um or more
set macros {}
foreach {wrapper x_expr row orient} $ram_places {
    set x [expr [regsub -all {([a-z_]+)} $x_expr {$\1}]]
    set inst [$block findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
        error "floorplan: no SRAM instance $wrapper.u_macro"
    }
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set top [expr {$row eq "c" ? [grid_top [expr {$bottom_c + $height}] up] : [set top_$row]}]
    set die_x [expr {ceil(($core_x0 + $x) / $site_width - 1e-6) * $site_width}]
    set die_y [expr {$top - $height}]
    $inst setOrient $orient
    $inst setLocation [expr {round($die_x * $dbu)}] [expr {round($die_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend macros $inst
    puts [format "floorplan: %-14s %s at (%.2f, %.2f)" $wrapper $orient $die_x $die_y]
}
set macro_count 0
foreach inst [$block getInsts] {
    incr macro_count [[$inst getMaster] isBlock]
}
if {$macro_count != [llength $macros]} {
    error "floorplan: the netlist holds $macro_count SRAMs, of which the floorplan places [llength $macros]"
}

# Keep the placer out of the channels between SRAMs
# The blockage is soft, so repair buffers may still go there, but the placer
# no longer packs logic into the channel mouths, where global routing overflowed.
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x1 [expr {max([$a xMin], [$b xMin])}]
        set x2 [expr {min([$a xMax], [$b xMax])}]
        set y1 [expr {max([$a yMin], [$b yMin])}]
        set y2 [expr {min([$a yMax], [$b yMax])}]
        set limit [expr {round(1.5 * $channel * $dbu)}]
        if {$x2 > $x1 && $y1 > $y2 && $y1 - $y2 <= $limit} {
            set blockage [odb::dbBlockage_create $block $x1 $y2 $x2 $y1]
            $blockage setSoft
        } elseif {$y2 > $y1 && $x1 > $x2 && $x1 - $x2 <= $limit} {
            set blockage [odb::dbBlockage_create $block $x2 $y1 $x1 $y2]
            $blockage setSoft
        }
    }
}

# Keep a routing lane free of cells along the west edges of the east column
# u_wb_ram stands over u_coef_ram against the east core edge, so every net
# between the north band's east half and the core passes the column on its
# west side, where the macros' port 0 control and address pins also take the
# vertical tracks. With cells placed up to the macros' keep-outs the router
# took detours of up to 1.6 mm there.
set lane 40.0
set column [lmap name {u_wb_ram u_coef_ram} { [$block findInst $name.u_macro] getBBox }]
set lane_x2 [tcl::mathfunc::min {*}[lmap box $column { $box xMin }]]
set lane_x1 [expr {$lane_x2 - round(($lane + $keepout) * $dbu)}]
set lane_y1 [tcl::mathfunc::min {*}[lmap box $column { $box yMin }]]
set lane_y2 [tcl::mathfunc::max {*}[lmap box $column { $box yMax }]]

# End the lane on whole rows beyond the column's keep-outs
# The rows beside the column are cut at its keep-out, and the lane takes their
# taps, so a row cut there must lie in the lane: with the lane ending inside
# the column's span, cells of the next row stood up to 19.8 um from a tap.
set row_dbu [expr {round($row_height * $dbu)}]
set row_y0 [expr {round($core_y0 * $dbu)}]
set halo_dbu [expr {round($keepout * $dbu)}]
set lane_y1 [expr {$row_y0 + int(floor(($lane_y1 - $halo_dbu - $row_y0) / double($row_dbu))) * $row_dbu}]
set lane_y2 [expr {$row_y0 + int(ceil(($lane_y2 + $halo_dbu - $row_y0) / double($row_dbu))) * $row_dbu}]
set lane_blockage [odb::dbBlockage_create $block $lane_x1 $lane_y1 $lane_x2 $lane_y2]
puts [format "floorplan: routing lane %.0f um wide west of the east column, y %.1f to %.1f" \
    $lane [expr {$lane_y1 / double($dbu)}] [expr {$lane_y2 / double($dbu)}]]

# Fence the through-bus stage registers at the die's centre
# The stage has one register a bit, so a box at half density holds it.
set thru_insts [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] u_thru.*]
set fence_width 160.0
set fence_height [expr {ceil([llength $thru_insts] * 26.3 / 0.5 / $fence_width / $row_height) * $row_height}]
set fx [expr {round(($die_width - $fence_width) / 2 / $site_width) * $site_width}]
set fy [expr {round(($die_height - $fence_height) / 2 / $row_height) * $row_height}]
set region [odb::dbRegion_create $block thru_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($fx * $dbu)}] [expr {round($fy * $dbu)}] \
    [expr {round(($fx + $fence_width) * $dbu)}] [expr {round(($fy + $fence_height) * $dbu)}]
set group [odb::dbGroup_create $region thru_stage]
foreach name $thru_insts {
    $group addInst [$block findInst $name]
}
puts [format "floorplan: %d through-bus cells fenced in %.0f x %.0f um" [llength $thru_insts] $fence_width $fence_height]

# Place the pins by the committed edge order
# North and south pins go on met2 tracks, west and east pins on met3 tracks
# centred on the corridor, so that bit i of the through-bus enters and leaves
# at the same height.
source flow/pin_order.tcl
proc on_track {value offset pitch} {
    expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}
foreach {pin share tracks} $north_pins {
    set x [expr {[on_track [expr {$share * $die_width}] 0.23 0.46] + $tracks * 0.46}]
    place_pin -pin_name $pin -layer met2 -location [list $x $die_height] -pin_size {0.28 1.0} -force_to_die_boundary
}
foreach {pin share tracks} $south_pins {
    set x [expr {[on_track [expr {$share * $die_width}] 0.23 0.46] + $tracks * 0.46}]
    place_pin -pin_name $pin -layer met2 -location [list $x 0] -pin_size {0.28 1.0} -force_to_die_boundary
}
set corridor_y [on_track [expr {$die_height / 2}] 0.34 0.68]
foreach {pin tracks} $west_pins {
    place_pin -pin_name $pin -layer met3 -location [list 0 [expr {$corridor_y + $tracks * 0.68}]] -pin_size {1.0 0.3} -force_to_die_boundary
}
foreach {pin tracks} $east_pins {
    place_pin -pin_name $pin -layer met3 -location [list $die_width [expr {$corridor_y + $tracks * 0.68}]] -pin_size {1.0 0.3} -force_to_die_boundary
}

# Cut the rows around the SRAMs and place the taps
tapcell -distance 14 -tapcell_master $tap_master -halo_width_x $keepout -halo_width_y $keepout

# Take the taps out of the routing lane, which holds no cells to tap
set lane_box [$lane_blockage getBBox]
set lane_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$lane_box xMin] && [$box xMin] < [$lane_box xMax] &&
            [$box yMax] > [$lane_box yMin] && [$box yMin] < [$lane_box yMax]} {
        odb::dbInst_destroy $inst
        incr lane_taps
    }
}
puts "floorplan: $lane_taps taps taken out of the routing lane"

# Save the stage
write_db $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
