# laypnr repair on extracted wires at the top, after the detailed route

# Markers that the detailed route left are mended first, since a repair
# round whose route ends with more of them is undone (run 013: 1,084 left,
# and the first round's 6,928 changes were put back).
finish_route

# As for the partition, with the top's routing layers up to M7. Slew is
# brought down to the design setting of 100 ps in three steps, 130, 115 and
# 100 ps, each with a margin of 10%. Aimed at 90 ps at once, the first round
# put 4,400 repeaters on about 5,000 pins, its route left 14 markers more
# than before, and the round was taken back; the rounds of a few cells that
# followed left 334 pins over 140 ps at sign-off (run 018). Each step here
# starts from fewer pins. Setup aims at 15 ps, because sign-off's
# extraction read the longest lanes about 19 ps slower than the flow's
# (run 018: +6.1 ps in the flow, -13.1 ps at sign-off). Repair of nets that
# neighbours throw stays off (layout.tcl), because at a top such repair
# took thousands of buffers and overflowed.
foreach limit {130 115 100} {
  set_max_transition $limit [current_design]
  repair_routed_timing -rounds 3 -more_rounds -setup_margin 15 -hold_margin 10 \
    -design_args {-case_ports -slew_margin 10} -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
