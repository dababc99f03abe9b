# Every flop becomes the scan flop of the same drive. The scan data inputs stay
# open until the chains are stitched after global placement, and the scan
# enables join scan_en, which also drives the clock gates' test enables.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq_([12])$} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst $drive]
  }
}

foreach flop $flops {
  lassign $flop inst drive
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_$drive] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    incr plain
  }
}
if {$plain} {
  error "scan: $plain flops have no scan twin"
}
puts "scan: [llength $flops] flops replaced by scan flops"
