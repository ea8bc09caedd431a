# Hard placement blockages over the partitions, while cells are legalized
# on the routed top

# The rows above and below a partition run on past its edge by part of a
# row, and the legalizer may take those sites (run 027: a repeater moved
# by the first round of route_eco stood 84 nm inside W's top edge, and its
# rails shorted against the partition's). The blockages keep moved and
# new cells out of the partitions' boxes, and are removed before the
# database is written.
proc partition_blockages {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blockages
}

proc remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}
