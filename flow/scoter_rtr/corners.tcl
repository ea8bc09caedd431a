# Slow and fast corners, for the stages behind the clock tree

set platform $::env(PLATFORM_DIR)
define_corners SS FF
# One file for each group: the platform also holds a later RVT FF file of
# the SIMPLE cells, whose XOR and XNOR arcs the earlier pins don't take, so
# a glob over both left those arcs untimed at FF.
set nldm $platform/lib/NLDM
foreach corner {SS FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
foreach lib $::env(PORT_LIB) {
  read_liberty -corner SS $lib
}
foreach lib $::env(PORT_FAST_LIB) {
  read_liberty -corner FF $lib
}

# worst setup and hold slack at each corner
proc report_corners {} {
  foreach corner {SS FF} {
    puts [format "corner %s: setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
  }
}

# Case analysis leaves the scan enable without a slew, so no repair would
# see its tree. Its ports are freed for the slew repair alone.
proc repair_held_nets {ports} {
  unset_case_analysis [get_ports $ports]
  repair_design
  set_case_analysis 0 [get_ports $ports]
}
