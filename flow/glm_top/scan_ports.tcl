# SCAN CHAINS OF THE TOP
source $::env(SCAN_STITCH_TCL)

# SCAN PORT BUFFERS
# The chains are stitched after the ports got their buffers, so a scan port
# can be wired straight to a flop. Each such port gets a buffer of its own.
# A port that placement already drives through a buffer or an inverter keeps
# that cell.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {scan_in\[*} $port] && ![string match {scan_out\[*} $port]} {
    continue
  }
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${name}_buffer -net_name ${name}_buffered
    utl::info FLW 160 "$port buffered"
  }
}
