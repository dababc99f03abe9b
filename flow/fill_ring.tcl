# FILL BETWEEN CORE AND DIE EDGE
# The fill command covers the core alone unless it is given an area, and the
# ring between the core and the die edge, 2% of the die, would stay empty,
# which the kit's global density counts. The ring's four sides are filled by
# the same rules.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach side [list \
  [list [$die xMin] [$die yMin] [$die xMax] [$core yMin]] \
  [list [$die xMin] [$core yMax] [$die xMax] [$die yMax]] \
  [list [$die xMin] [$core yMin] [$core xMin] [$core yMax]] \
  [list [$core xMax] [$core yMin] [$die xMax] [$core yMax]]] {
  density_fill -rules $::env(FILL_CONFIG) -area [lmap value $side {expr {double($value) / $dbu}}]
}
