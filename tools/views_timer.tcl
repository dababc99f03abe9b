# Timer setting for the timing models, sourced by flow/views_liberty.tcl
# through VIEWS_TIMER_TCL (views.mk).
#
# By default laypnr times the inputs of a gate that carry one signal as
# switching together. The sign-off timer, and the chip's flat timing of the
# block, take them one by one. On the release layout of 1a84212 the slow
# models written with the default gave the hold of hsel, hready and
# htrans[1] 31 ps worse than flat timing (the a22oi_1 u_ahb._0277_, whose
# inputs carry hsel, was 0.109 ns against 0.139 ns). With the inputs taken
# one by one the models of that layout came within 10 ps of flat timing on
# every compared port.
set_joint_inputs 0
