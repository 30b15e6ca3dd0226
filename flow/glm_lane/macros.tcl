# MACRO QUERY
# Instances are found by master and taken in name order, so the hierarchy above them does not matter.
proc lane_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set hist_macros [lane_macros RM_IHPSG13_2P_512x32_c2_bm_bist]
set table_macros [lane_macros RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $hist_macros] != 2 || [llength $table_macros] != 3} {
  error "lane floorplan expects 2 histogram and 3 table macros, found $hist_macros $table_macros"
}

# HISTOGRAM PAIR
# Both groups hang from the core's north edge, so the south part takes whatever height is left.
# Pins are on the south edge in R0, so the upper macro stays R0 and the lower one is mirrored to face it.
set core_top [expr {[[[ord::get_db_block] getCoreArea] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set hist_x 15.36
place_macro -macro_name [lindex $hist_macros 0] -location [list $hist_x [expr {$core_top - 224.76}]] -orientation R0
place_macro -macro_name [lindex $hist_macros 1] -location [list $hist_x [expr {$core_top - 544.53}]] -orientation MX

# TABLE BANKS
set table_x 808.80
place_macro -macro_name [lindex $table_macros 0] -location [list $table_x [expr {$core_top - 123.78}]] -orientation R0
place_macro -macro_name [lindex $table_macros 1] -location [list $table_x [expr {$core_top - 322.56}]] -orientation MX
place_macro -macro_name [lindex $table_macros 2] -location [list $table_x [expr {$core_top - 461.34}]] -orientation R0

foreach name [concat $hist_macros $table_macros] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
