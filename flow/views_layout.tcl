read_db $::env(VIEWS_LAYOUT)
set block [ord::get_db_block]
set design [$block getName]

# PORT NAMES
# A few inner nets carry the name of a scan input, whose own net is another.
# In Verilog that name means the port, so each is renamed here, before the
# netlist, the parasitics and the timing sessions see it.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set name net_[string map {[ _ ] _} [$bterm getName]]
    if {[$block findNet $name] ne "NULL"} {
      error "views: $name exists already"
    }
    $net rename $name
    puts "views: inner net [$bterm getName] renamed $name"
  }
}
