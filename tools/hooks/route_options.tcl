# Detailed route options for laypnr

# Route without timing, under which the router keeps the clock trunk's
# non-default rule away from pins. The signal route takes these too: with the
# trunk held, routing the signal nets with timing ended 0.024 ns worse in
# setup after the routed repairs (run 16). The routed repairs time the
# extracted wires afterwards.
set route_options {-no_timing}

# Route the trunk alone with its vias kept inside the pins on met1 to met3
# Routed so, the trunk left met4 and met5 on 6 nets, against 23 without,
# and the trunk report fell from 57 pieces to 33 (run 16).
set trunk_route_options {-no_timing -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met3}
