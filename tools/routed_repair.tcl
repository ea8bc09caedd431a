# laypnr repair on extracted wires, after the detailed route

# Each round extracts, repairs setup, hold and slew, and routes the changed
# nets again. The hold margin is kept small, so that the later stepping's
# hold uncertainty needs few new cells.
repair_routed_timing -rounds 3 -setup_margin 5 -hold_margin 10 \
  -design_args {-case_ports} -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M6}
