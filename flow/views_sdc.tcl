source [file join [file dirname [info script]] views_load.tcl]

# CONSTRAINTS AS READ
# Port budgets are written against the register clock pin that the SDC chose
# on this layout, so the file needs none of the project's own procedures.
write_sdc $::env(VIEWS_DIR)/${design}_$::env(SDC_MODE).sdc
