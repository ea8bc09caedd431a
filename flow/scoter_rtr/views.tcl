# scoter_rtr abstract and timing view of one corner, for chip integration

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_BUILD)
set corner $::env(TOP_VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]

# cells and partition of this corner alone, so that no view takes another
# corner's delays; of two releases of a library the first is read, as the
# partition does
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(PORT_VIEWS)/scoter_port_$role.lib

read_db $out/final/scoter_rtr.odb
set ::clock_tree_built 1
read_sdc $out/views/scoter_rtr_views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $out/final/scoter_rtr.spef

# The views' constraints leave out the driving cells, which would otherwise
# be counted into every arc of the model.
write_timing_model -library_name scoter_rtr_$role $out/views/scoter_rtr_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/views/scoter_rtr.lef
}
