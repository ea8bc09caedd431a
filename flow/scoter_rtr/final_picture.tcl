# Picture of the routed top

set platform $::env(PLATFORM_DIR)
set final $::env(TOP_BUILD)/final
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PORT_LEF)
read_def $final/scoter_rtr.def

# The M7 to M9 straps would hide the signal routing, so this session
# drops the supply wires before drawing.
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width 900 $final/scoter_rtr.png
