source [file join [file dirname [info script]] views_layout.tcl]
set corner $::env(VIEWS_CORNER)

# LIBRARIES OF ONE CORNER
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_libs $corner] cell_corner sram_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# PARASITICS
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef

# CONSTRAINTS
# The mode comes from SDC_MODE. Clocks are propagated through the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
