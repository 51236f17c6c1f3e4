# Sourced by flow/tile/route.tcl after detailed routing (POST_ROUTE_TCL).
# laypnr's own repair on extracted wires: it trades the hold slack that the
# repairs on estimated wires left at the fast corner for setup at the slow
# one, reroutes, and undoes rounds that break a met check.
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin 1 -all_gains \
    -extract_args "-ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules"
