# Router's wiring check for laypnr

# detailed_route -check_only counts and reports the violations that the
# wiring has and routes nothing. It reports a net's own metal laid twice on
# one line as Overlap, and a wire end that meets nothing as DeadEnd, both
# also on nets that the routes after the trunk stage pass over as special.
# The command takes the report's path as its last word.
set wire_check_command {detailed_route -check_only -verbose 0 -output_drc}
