# Layout picture

# Arguments by environment: the DEF to draw and the PNG to write
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells, macros, pins, blockages and the supply grid, without signal routing
# Outside the GUI the display controls are given to save_image itself.
set options {}
foreach {control value} {
    {Nets/Signal} false
    {Nets/Clock} true
    {Nets/Power} true
    {Nets/Ground} true
    {Misc/Instances/Names} true
    {Misc/Instances/Pins} false
    {Blockages/Placement} true
} {
    lappend options -display_option [list $control $value]
}
save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
