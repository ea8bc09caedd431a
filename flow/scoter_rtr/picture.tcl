# Pictures of the placed top: layout and routing congestion map

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_BUILD)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PORT_LEF)
read_def $out/place.def

# Supply wires would hide everything below M7, so this session drops them
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}
save_image -width 700 $out/place_layout.png

# The map comes from a short global route of the same placement in this session,
# because the layout tool keeps its own routing grid to itself.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15
global_route -allow_congestion -congestion_iterations 3
save_image -width 700 -display_option {{Heat Maps/Routing Congestion} true} $out/groute_congestion.png
