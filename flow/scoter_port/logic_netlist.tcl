# scoter_port netlist without fillers and taps, which have no function

read_db $::env(FLOW_FINAL)/scoter_port.odb

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(FLOW_FINAL)/scoter_port_logic.v
