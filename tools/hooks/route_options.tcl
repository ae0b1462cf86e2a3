# Detailed route options for laypnr

# Route the trunk alone without timing, under which the router keeps the
# trunk's non-default rule away from pins, and with its vias kept inside the
# pins on met1 to met3. Routed so, the trunk left met4 and met5 on 6 nets,
# against 23 without, and the trunk report fell from 57 pieces to 33 (run 16).
set trunk_route_options {-no_timing -via_in_pin_bottom_layer met1 -via_in_pin_top_layer met3}

# Route the signal nets with timing
# The trunk is held as special nets by then, which timing cannot narrow. On
# the extracted route, setup was -0.02 ns against -0.10 ns without timing,
# and after the routed repairs hold was +0.139 ns against +0.100 ns, with
# setup 0.006 ns lower (run 16).
set route_options {}
