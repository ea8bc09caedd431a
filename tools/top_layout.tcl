# laypnr settings for the top's layout stages, sourced after layout.tcl

# The default estimate leads a wire round every area where all layers of one
# direction are closed, which at the top took the lane trunks and their
# repeaters down the 20 um rings. M7 is open upright over the partitions, and
# the estimate by gcell centres keeps the trunks over them, with the
# repeaters in the channels.
set_global_route_estimate centers

# The top has room to spare (about 60,000 um2 free, six times its own
# cells), and with the default price of area its repairs left small
# repeaters on lanes that cross the die (BUFx2 driving 16 fF, 96 ps) and
# stopped with "further steps gained less than they cost". Area is priced
# low here, as laypnr's own note advises where cells count for little.
set_opt_config -area_per_period 20
