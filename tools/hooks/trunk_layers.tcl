# Trunk layers for laypnr

# set_routing_layers -clock covers the trunk nets only in part, so each trunk
# net gets its layer range by laypnr's own command, which its global and
# detailed routers keep to.
foreach net $trunk_nets {
    set_net_routing -layers met4-met5 [get_nets $net]
}
puts "trunk_layers: [llength $trunk_nets] trunk nets held to met4 and met5"
