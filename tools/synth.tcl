# Synthesis of one level at the slow corner, run by tools.mk
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count $::env(THREADS)

# slow corner, RVT and LVT; macros last, since the first library sets the units
set libraries {}
foreach vt {RVT LVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend libraries $nldm/asap7sc7p5t_[subst $group]
  }
}
foreach library $::env(SYNTH_MACRO_LIBS) { lappend libraries $library }
read_liberty $libraries

# Flops without a scan twin, latches and the scan flops themselves stay out,
# since every flop is swapped for SDFH or SDFL in layout. The smallest drive
# strengths crowd the pins of the rows.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# sources, with partitions and macros as black boxes
set files {}
set list [open $::env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) { lappend options -blackbox $box }

# Kept modules are built in place and written flat, with every cell named
# after its instance path, so that layout can hold a module in a region.
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}
read_rtl {*}$options {*}$files

# Registers pair by name with the RTL and keep their polarity, so that the
# register-level checks of sign-off can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $reports/stages
report_results > $reports/results.rpt
report_cell_usage > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
write_netlist -flat -paths $netlist
