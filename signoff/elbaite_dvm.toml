include = "signoff/elbaite_dvm.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/elbaite_dvm.v"
def = "$layout/results/6_final.def"
gds = "$layout/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/elbaite_dvm.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elbaite_dvm.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/elbaite_dvm.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# POWER
# Power is taken over front line 12 of the workload. Both views carry 256 runs
# on it and the rear queue never runs empty, so the compare lanes never wait
# for an object. Front writes still take 16 clocks of each bank, and the
# lanes read in 8,448 of the line's 8,704 lane clocks (make check-power-window).
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides whether a transfer is taken"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bist_req", "u_ahb.commit_req", "u_ahb.quiesce", "u_ahb.snap_req", "u_core_control.bist_ack", "u_core_control.bist_busy", "u_core_control.cfg_needed", "u_core_control.commit_ack", "u_core_control.core_ready", "u_core_control.fault", "u_core_control.idle", "u_core_control.quiesced", "u_core_control.snap_ack", "u_core_control.streaming"]
reason = "four-phase request and acknowledge levels and status levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_ahb.u_core_ready_sync.stage_1", "u_ahb.u_core_ready_sync.stage_2", "u_core_reset.stage_1", "u_core_reset.stage_2"]
reason = "the core reset asserts asynchronously into the core release synchronizer and clears the fabric's core-ready synchronizer at once; the fabric reads that flag into one flop, error_first, at the end of a CTRL write's wait state, and both the response and the command follow from that flop"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.snap_clear"]
reason = "the clear flag has no reset and is written only with a new snapshot request, which the fabric takes only after the core's acknowledge of the last one has fallen; the core uses it only with its synchronized request, so neither reset changes it while the core can read it"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.g_snapshot[*].stored"]
reason = "the core's snapshot copy is held while the acknowledge is high, and the fabric loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.g_holding[*].g_bit[*].g_used.stored"]
to = ["u_front_labeler.u_settings.*", "u_rear_labeler.u_settings.*", "u_correlator.skew_min", "u_correlator.skew_max", "u_correlator.match_distance", "u_fusion.front_weight", "u_fusion.rear_weight", "u_fusion.pair_min", "u_fusion.front_min", "u_fusion.rear_min", "u_fusion.front_enable", "u_fusion.rear_enable", "u_valve.skew_nominal", "u_valve.delay", "u_valve.margin"]
reason = "the holding register is held from the commit request to the fall of the acknowledge, which follows every unit's apply, and each unit loads its active settings from it only at its apply point, after the core's synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bist.result", "u_bist.complete"]
reason = "BIST results are held once the controller ends, and the fabric loads them on the synchronized fall of the busy flag"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_ahb.*"]
to = ["scan_out"]
reason = "fabric flops go last in their chains, so such a chain ends on a fabric register bit, which one depends on placement; scan_out is read by the tester only in shift, where one clock runs every register"
