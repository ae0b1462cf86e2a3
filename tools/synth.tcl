# Synthesis of venc

# Arguments: the netlist to write, then the RTL files in compile order
source flow/settings.tcl
set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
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

# Keep every register of the RTL under its own name and polarity
# Sign-off's rtl check pairs registers by name and cannot follow registers that
# are dropped for being constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Name every cell by the unit that it serves
# The logic is still optimised across the unit borders, so the netlist is the
# flat one cell for cell, but made-up cell names begin with their unit's path.
set_keep_hierarchy -all -across

# Read the design and the functional constraints with the test pins free
read_rtl -top venc {*}$sources
read_sdc -read_dir /opt/signoff constraints/venc_func.sdc

# Build, report and write
synthesize -stages [file rootname $netlist].stages
report_results
report_cell_usage
write_netlist -flat -paths $netlist
