# OPEN CHANNELS
# The macro placer leaves soft blockages over the channels between the memories. Those channels are meant for the
# fill, scan and table logic, so the blockages are removed. Rows are cut around the macros in the row step.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# CORRIDORS
# The strip beside the lower histogram macro, west of it, and the strip beside the table banks, east of them, carry
# wires into the channels from their far ends, so both are kept free of cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set hist_left [$core xMax]
set hist_bottom [$core yMax]
set hist_lower_top [$core yMax]
set table_right [$core xMin]
set table_top [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32_c2_bm_bist {
      set hist_left [expr {min($hist_left, [$box xMin])}]
      if {[$box yMin] < $hist_bottom} {
        set hist_bottom [$box yMin]
        set hist_lower_top [$box yMax]
      }
    }
    RM_IHPSG13_1P_256x32_c2_bm_bist {
      set table_right [expr {max($table_right, [$box xMax])}]
      set table_top [expr {max($table_top, [$box yMax])}]
    }
  }
}
odb::dbBlockage_create $block [$core xMin] $hist_bottom $hist_left $hist_lower_top
odb::dbBlockage_create $block $table_right [$core yMin] [$core xMax] $table_top
