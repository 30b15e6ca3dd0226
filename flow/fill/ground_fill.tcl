# Moves every fill shape onto special wires of one grounded net, in this session only.
proc ground_fill {} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block FILL_GROUND]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    odb::dbFill_destroy $fill
  }
}
