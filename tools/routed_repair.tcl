# laypnr repair on extracted wires, after the detailed route

# Each round extracts, repairs setup, hold and slew, and routes the changed
# nets again. The hold margin is kept small, so that the later stepping's
# hold uncertainty needs few new cells. Slew is repaired here to 125 ps,
# 15 ps inside sign-off's limit: at the design setting of 100 ps every
# round buffered about 100 nets, lost 20 to 80 ps of setup and was undone,
# which left 42 pins over 140 ps (runs 007a and 008).
set_max_transition 125 [current_design]
repair_routed_timing -rounds 3 -more_rounds -setup_margin 5 -hold_margin 10 \
  -design_args {-case_ports} -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -route_args {-bottom_routing_layer M2 -top_routing_layer M6}
