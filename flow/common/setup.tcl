# Technology, libraries, design and constraints of one layout stage
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set design $::env(FLOW_DESIGN)

set_thread_count $::env(THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# corners: the slow one unless a stage names others, the first of them
# for reports
# Synthesis maps to RVT and LVT. SLVT is there for timing repair alone,
# within the specification's share of 25% of the cells.
set corners SS
if {[info exists ::env(FLOW_CORNER)]} { set corners $::env(FLOW_CORNER) }
if {[info exists ::env(FLOW_CORNERS)]} { set corners $::env(FLOW_CORNERS) }
set corner [lindex $corners 0]
set scene_option {}
if {[llength $corners] > 1} { define_corners {*}$corners }
set nldm $platform/lib/NLDM
foreach scene $corners {
  if {[llength $corners] > 1} { set scene_option [list -corner $scene] }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$scene_option $nldm/asap7sc7p5t_INVBUF_${vt}_${scene}_nldm_220122.lib.gz
    read_liberty {*}$scene_option $nldm/asap7sc7p5t_SIMPLE_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$scene_option $nldm/asap7sc7p5t_AO_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$scene_option $nldm/asap7sc7p5t_OA_${vt}_${scene}_nldm_211120.lib.gz
    read_liberty {*}$scene_option $nldm/asap7sc7p5t_SEQ_${vt}_${scene}_nldm_220123.lib
  }
  read_liberty {*}$scene_option $nldm/fakeregfile_64x64.lib
}

# design: the netlist at the first stage, else the stage before
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_verilog $::env(FLOW_NETLIST)
  link_design $design
}

# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints measure when this flag is set.
if {[info exists ::env(FLOW_CLOCK_TREE)]} { set ::clock_tree_built 1 }
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_CLOCK_TREE)]} { set_propagated_clock [all_clocks] }
source $platform/setRC.tcl

# settings of the layout tool itself
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} { source $::env(FLOW_TOOL_SETTINGS) }

# Routing layers need the tracks, which the floorplan makes.
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
}

# The smallest drive strengths crowd the pins of the rows, and flops
# without a scan twin must not come back in repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# database and DEF of a finished stage
proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# worst setup and hold slack at each corner
proc report_corners {} {
  global corners
  foreach scene $corners {
    set option [expr {[llength $corners] > 1 ? [list -scene $scene] : {}}]
    puts [format "corner %s: setup %.1f ps, hold %.1f ps" $scene \
      [sta::worst_slack -max {*}$option] [sta::worst_slack -min {*}$option]]
  }
}

# The timer gives nets that case analysis holds no slew, so the scan enable
# tree would never be repaired. Its ports are freed for the repair alone.
proc repair_held_nets {ports} {
  unset_case_analysis [get_ports $ports]
  repair_design
  set_case_analysis 0 [get_ports $ports]
}
