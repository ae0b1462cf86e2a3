# Detailed route options for laypnr

# Route without timing, under which the router keeps the clock trunk's
# non-default rule away from pins. The trunk stage routes the trunk alone with
# these, and the signal route takes them too: with the trunk held, routing the
# signal nets with timing ended 0.024 ns worse in setup after the routed
# repairs (run 16). The routed repairs time the extracted wires afterwards.
set route_options {-no_timing}
