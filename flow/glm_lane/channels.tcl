# OPEN CHANNELS
# The macro placer leaves soft blockages over the channels between the memories. Those channels are meant for the
# fill, scan and table logic, so the blockages are removed. Rows are cut around the macros in the row step.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
