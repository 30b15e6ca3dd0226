# SCAN FLOP SWAP
# Every plain flop becomes its scan twin in place, keeping its name and nets, with SCE on scan_en.
# SCAN_SKIP_INSTANCES lists glob patterns of flops that must stay out of the chains.
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set plain_masters {sg13g2_dfrbpq_1}
set skip_patterns {}
if {[info exists ::env(SCAN_SKIP_INSTANCES)]} {
  set skip_patterns $::env(SCAN_SKIP_INSTANCES)
}

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $plain_masters} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }

  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops now sg13g2_sdfrbpq_1"
