# PIN TABLE
# Every signal pin is on the south edge. Its interface follows the groups of
# the specification's pin order, and its position is the centre of its shape.
set interfaces {
  fs_* {front stream}
  rs_* {rear stream}
  core_* {core clock and reset}
  vw_* {valve word}
  h* AHB-Lite
  irq AHB-Lite
  test_mode test
  scan_* test
}
set dbu [$block getDbUnitsPerMicron]
set south [[$block getDieArea] yMin]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set interface {}
  foreach {pattern group} $interfaces {
    if {[string match $pattern $name]} {
      set interface $group
      break
    }
  }
  if {$interface eq {}} {
    error "views: pin $name belongs to no interface"
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "views: pin $name has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  if {[$box yMin] != $south} {
    error "views: pin $name is not on the south edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend rows [list $x $name $interface [string tolower [$bterm getIoType]] [[$box getTechLayer] getName]]
}

set table [open $folder/pin_order.csv w]
puts $table "pin,interface,direction,layer,x_um"
foreach row [lsort -real -index 0 $rows] {
  lassign $row x name interface direction layer
  puts $table [format "%s,%s,%s,%s,%.3f" $name $interface $direction $layer $x]
}
close $table
