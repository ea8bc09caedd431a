# Extraction as sign-off makes it, for the top's last stages

# The layout tool's own extraction read the lanes of run 023 up to 40 ps
# faster than sign-off did (N to E: +40.0 ps here, +0.2 ps at sign-off).
# Both give the same total resistance and capacitance, but sign-off's
# extractor keeps a long straight wire as one resistor, with its coupling
# at the far end. So the routed top is written as DEF, and OpenROAD's
# extractor, the one sign-off runs, reads it with the cut resistances that
# setRC.tcl gave the technology. On run 023's layout its SPEF equalled
# sign-off's byte for byte.
set extract_script [file join [file dirname [info script]] extract.tcl]

proc signoff_extraction {def spef} {
  global extract_script
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_CUTS) $cuts
  file delete $spef
  exec {*}$::env(FLOW_EXTRACTOR) $extract_script >& [file rootname $spef]_extraction.log
  if {![file exists $spef]} {
    error "no parasitics in $spef"
  }
}

# The port budgets count from the register at the mean clock arrival, which
# the constraints pick when they are read, and sign-off reads them on the
# extracted wires. So they are read again after the parasitics, and a
# stage's own transition aim (transition_aim) is set again after them.
proc read_parasitics {spef corners} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_sdc $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::transition_aim]} {
    set_max_transition $::transition_aim [current_design]
  }
}
