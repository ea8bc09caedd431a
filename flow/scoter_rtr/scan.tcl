# scoter_rtr scan flops, sourced by the floorplan before the knee band's
# regions take their members

source [file dirname [info script]]/../common/scan.tcl
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
swap_scan_flops $scan_enable
