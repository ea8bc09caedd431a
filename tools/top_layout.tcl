# laypnr settings for the top's layout stages, sourced after layout.tcl

# The default estimate leads a wire round every area where all layers of one
# direction are closed, which at the top took the lane trunks and their
# repeaters down the 20 um rings. M7 is open upright over the partitions, and
# the estimate by gcell centres keeps the trunks over them, with the
# repeaters in the channels.
set_global_route_estimate centers

# Without a time limit the router stops after two starts, which left 1,084
# violations at the turn of the lanes up to LLC in run 013. With one it
# starts again from the wires it has for as long as the count falls.
set top_route_options {-droute_time_limit 2700}

# The top's core is mostly free room (55,664 um2 free, about six times its
# own cells' area, in run 025), so cell area is priced low against period.
# At the default price the repair on the routed top stopped with 292 ends
# missing and sized four cells, each further step costing more area than
# its gain was worth (RSZ-9933).
set_opt_config -area_per_period 20
