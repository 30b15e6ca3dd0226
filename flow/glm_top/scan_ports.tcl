# SCAN CHAINS OF THE TOP
source $::env(SCAN_STITCH_TCL)

# SCAN PORT BUFFERS
# The chains are stitched after the ports got their buffers, so a scan port
# can be wired straight to a flop. Each such port gets a buffer of its own.
set block [ord::get_db_block]
foreach port [concat $::env(SCAN_IN_PORTS) $::env(SCAN_OUT_PORTS)] {
  set net [[$block findBTerm $port] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} $port]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${name}_buffer -net_name ${name}_buffered
    utl::info FLW 160 "$port buffered"
  }
}
