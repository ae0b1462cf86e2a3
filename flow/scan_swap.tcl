# Scan flop swap of venc

set stage_input 2_pdn
source flow/open.tcl
source flow/scan_map.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable, which also drives the clock gates' test enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each flop by its scan twin under the same name and on the same nets
# The twin's scan input stays open until the chains are stitched by location
# after the first placement; its scan enable joins scan_en now, so that
# placement and repair see that net at its full size.
set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set swapped 0
foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
global_connect

# Report what stayed without a scan twin
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL"} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
puts "scan_swap: $swapped flops swapped, [llength $plain] sequential cells left plain"
foreach line $plain {
    puts "scan_swap:   plain $line"
}

# Save the stage
write_db $flow_dir/3_scan_swap.odb
write_def $flow_dir/3_scan_swap.def
