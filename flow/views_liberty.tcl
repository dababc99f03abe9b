# The functional model is written from the func constraints. The test model
# is written from the shift constraints with scan_en released, so that it
# holds the shift and the capture paths at 25 MHz and the scan enable's own
# arcs. Port drivers are left out, because a model may count the clock
# port's driver into every arc.
set model $::env(VIEWS_MODEL)
set ::env(SDC_MODE) [dict get {func func test shift} $model]
set ::env(SDC_DRIVERS) 0
source [file join [file dirname [info script]] views_load.tcl]
if {$model eq "test"} {
  unset_case_analysis [get_ports scan_en]
}

# TIMING MODEL
# Timer settings of the layout tool's own, where the tool include names a
# file of them in VIEWS_TIMER_TCL, so that the model times cells as the
# sign-off timer does in flat timing of the block.
if {[info exists ::env(VIEWS_TIMER_TCL)] && $::env(VIEWS_TIMER_TCL) ne ""} {
  source $::env(VIEWS_TIMER_TCL)
}
# The chip applies its own derates to the block's arcs, so the model is
# written without ours.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${model}_$corner -cell_name $design \
  $::env(VIEWS_DIR)/${design}_${model}_$corner.lib
