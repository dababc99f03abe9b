# The models are of the functional mode. Port drivers are left out, because
# a model may count the clock port's driver into every arc.
set ::env(SDC_MODE) func
set ::env(SDC_DRIVERS) 0
source [file join [file dirname [info script]] views_load.tcl]

# TIMING MODEL
# The chip applies its own derates to the block's arcs, so the model is
# written without ours.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib
