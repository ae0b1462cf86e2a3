# Cells of each unit

# Arguments: the netlist to write, the lane count, then the RTL files in compile order
# The design is built as in tools/synth.tcl, with logic optimised across the
# unit borders as in the flat netlist, and the cells grouped back into the
# units afterwards for the count.
source flow/settings.tcl
set netlist [lindex $argv 0]
set lanes [lindex $argv 1]
set sources [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)

# Read the aged slow corner, macros last, and the wires of the process
foreach lib $slow_libs {
    read_liberty $lib
}
read_lef -tech $tech_lef
read_lef -library $cell_lef
foreach lef $sram_lefs {
    read_lef -library $lef
}
set_dont_use $dont_use_cells
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the hierarchy for the count only
set_keep_hierarchy -all -across
read_rtl -top venc -parameter LANES=$lanes {*}$sources
read_sdc -read_dir /opt/signoff constraints/venc_func.sdc
synthesize
write_netlist $netlist
