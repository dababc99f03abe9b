# ABSTRACT READ BACK
# The abstract is read as a library, and its pins are listed for comparison
# with the DEF: name, direction, use, then layer and rectangle in microns.
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_DIR)/$::env(VIEWS_TOP).lef
set master [[ord::get_db] findMaster $::env(VIEWS_TOP)]
if {$master eq "NULL"} {
  error "views: the abstract has no macro $::env(VIEWS_TOP)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set listing [open $::env(VIEWS_DIR)/check/lef_pins.txt w]
puts $listing "SIZE [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]"
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      puts $listing [list [$term getName] [$term getIoType] [$term getSigType] [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
}
close $listing
