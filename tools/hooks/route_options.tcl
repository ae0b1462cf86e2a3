# Detailed route options for laypnr

# Route without timing, under which the router keeps the clock trunk's
# non-default rule away from pins. Routing with timing, it narrowed 498 um of
# trunk wire on the layout of run full7, in pieces of up to 16.1 um, and
# 386 um without it on the same placed design. The routed repairs time the
# extracted wires afterwards.
set route_options {-no_timing}
