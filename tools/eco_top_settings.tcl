# laypnr settings for the top's B0 ECO, sourced after top_layout.tcl

# The ECO prices area at the tool's default, not at the A0 stages' low
# price, since every cell that it changes counts against its allowance.
set_opt_config -area_per_period 1.2
