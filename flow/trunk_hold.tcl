# Hold the routed trunk

# The router moves and narrows wired trunk nets to make way for other nets,
# also under dont_touch, but passes over special nets and routes others
# beside their wires. Around each detailed route the trunk nets are therefore
# made special, and given back to the timer and extraction after it.
proc hold_trunk {} {
    global trunk_nets
    set block [ord::get_db_block]
    foreach name $trunk_nets {
        [$block findNet $name] setSpecial
    }
    puts "trunk_hold: [llength $trunk_nets] trunk nets held"
}

proc release_trunk {} {
    global trunk_nets
    set block [ord::get_db_block]
    foreach name $trunk_nets {
        [$block findNet $name] clearSpecial
    }
}
