Fifth layout
============

In shift and capture the test clock mux passes core_clk to the fabric's
registers. The hold ECO of run record ``eco_1`` then added 2,646 hold buffers
(1.3% of the cell area) on the routed design, and the specification's
Clocking and modes section puts that down to the fabric branch arriving about
0.19 ns after the core's registers. The layout of ``eco_1`` was rebuilt in a
separate folder (same cells, area and ECO), and both branches were measured
in test mode before anything was changed.

Cause
-----

The branches were already balanced on their means. The tree builder hangs the
mux on a buffer of its own in the core tree and balances the fabric behind it.
In test mode the fabric registers arrived 0.012 ns after the core's at the
fast corner and 0.021 ns after them at the slow one, on the extracted final
layout.

The 0.19 ns is the difference on single crossings, from an early snapshot
register to a late status register, with the 5% derates on the 0.6 to 0.8 ns
of clock path that the two ends do not share. From the capture mode on the
routed design, before the ECO::

    u_core_control.g_snapshot[3].stored[10]$_DFF_P_/CLK   0.958  (early, fast)
    u_ahb.g_status[3].stored[10]$_DFF_PN0_/CLK             1.150  (late, fast)
                                                 0.019   slack (MET)

These crossings run from register to register with no logic between, while
those from the fabric into the core pass logic or synchronizers. Of the 404
capture ends under 0.08 ns, 395 were status registers. The crossings the other
way had 0.164 ns or more.

The ECO's volume had a second cause. Its hold repair also keeps slack in hand
at ends that already meet the margin, and it ended with every end at 0.113 ns
or more. 961 ends had been under that, 410 of them status registers and 472
scan links and core paths.

The runs below are from a later netlist, and its layout with the same scripts
showed the same. The fabric arrived 0.002 ns after the core's registers at
the fast corner and 0.025 ns before them at the slow one. 381 capture ends
were under 0.08 ns, 279 of them status registers and the rest fabric
registers loaded from the AHB inputs, and the ECO added 2,527 buffers.

Fix
---

* In test mode the fabric branch leads the core registers by
  FABRIC_TEST_LEAD, 0.07 ns at the fast corner, rather than matching their
  mean. After the tree is built, the buffer ahead of the mux takes its input
  from one level higher in the tree at a time until the lead is reached, and
  buffers at the mux then bring it back to within 0.02 ns. Moving up the tree
  keeps the most clock path common to both ends of a crossing. In the final
  layout the buffer moved up one level and one buffer was added.
* The ECO pads only the ends under its 0.08 ns margin.
* The clock tree report and the final report give the test-mode means and
  the lead at both corners.

A first version hung the mux on the tree's first net through a chain of
buffers. With it and the ECO unchanged, only two capture ends were under
0.08 ns before the ECO, and the ECO still added 2,305 buffers. On another
placement one buffer already left the fabric 0.06 ns late, so the chain could
not reach the lead, and the version was dropped.

Runs
----

All runs are from the same netlist (63,057 cells after synthesis, from the
RTL before 2caaf40) and go to GDS. The lead is the core registers' mean
arrival less the fabric's, in test mode, from the final report. Capture hold
is the ECO's own figure before it repairs.

=================================  =====  ============  ==============  ========  ============  ============
Run                                ECO    Area (um2)    Lead slow/fast  WNS (ns)  Capture (ns)  check-clocks
=================================  =====  ============  ==============  ========  ============  ============
Scripts before these changes       2,527  1,782,766     +0.025/-0.002   +0.40     +0.040        pass
First version, ECO unchanged       2,305  1,785,582     +0.019/+0.054   +0.30     +0.074        pass
Lead, ECO on misses only           34     1,769,519     +0.216/+0.081   +0.25     +0.017        fail
Same, with layout 6's power grid   19     1,778,488     +0.074/+0.039   +0.48     +0.018        pass
=================================  =====  ============  ==============  ========  ============  ============

The third run alone fails check-clocks, with a core_clk skew of 0.253 ns at
the slow corner and a macro branch spread of 0.178 ns. There the branch net
that feeds both wheels carried 0.23 pF against 0.16 pF in the last run. Its global
route overflowed by 99 tracks, and as in run record ``layout_4`` the routed
clock spread follows the detours of a congested route. Run record
``layout_6`` removes the overflow, and the last row is the final layout.

In that layout the ECO found 27 capture ends under 0.08 ns, the worst on the
rear stream inputs (rs_class and rs_conf into their west registers at
+0.018 ns). The crossings had +0.073 ns into the fabric and +0.082 ns out of
it.

Result
------

From the final report of the last run::

    slow  setup worst   0.480 ns, total    0.000 ns, 0 failing
    fast  hold  worst   0.080 ns, total    0.000 ns, 0 failing
    cells 84587, cell area 1778488 um2, macro area 1036579 um2, utilization 57.7%
    test mode slow core registers mean 2.330 ns, fabric registers mean 2.256 ns, fabric lead 0.074 ns
    test mode fast core registers mean 1.053 ns, fabric registers mean 1.015 ns, fabric lead 0.039 ns

Sign-off's slack, clocks and electrical checks passed on the first and the
last run.

==================================  ================  ===============
Figure                              Before            After
==================================  ================  ===============
Sign-off setup, func, slow          +0.342 ns         +0.421 ns
Sign-off hold, func, fast           +0.120 ns         +0.097 ns
Sign-off hold, shift, fast          +0.120 ns         +0.063 ns
Sign-off hold, capture, fast        +0.120 ns         +0.063 ns
Flow setup, slow                    +0.40 ns          +0.48 ns
Flow hold, fast (layout mode)       +0.11 ns          +0.08 ns
ECO hold buffers                    2,527             19
Cells                               87,519            84,587
Cell area                           1,782,766 um2     1,778,488 um2
Register skew, slow and fast        0.244, 0.141 ns   0.207, 0.102 ns
Insertion delay                     2.348 ns          2.330 ns
Macro advance                       0.960 ns          0.964 ns
==================================  ================  ===============

For the layout of ``eco_1`` on the earlier netlist, run record
``signoff_third`` gives +0.433 ns of func setup and +0.097 ns of hold in
every mode.

Hold in shift and capture is now set by the crossings out of the fabric
(u_ahb.snap_req into the core's request synchronizer at +0.063 ns), since the
ECO no longer pads ends that meet 0.08 ns in the flow. The flow read that
path at +0.08 ns or more.

Open
----

* The worst func setup path is the same in all these layouts, from a
  u_valve.done_high register to a data input of the upper wheel SRAM, whose
  pins face the channel over the lower wheel. Its slack moves with every
  change of the tree and of the repair after it. It was +0.342 ns before and
  +0.421 ns after on this netlist, +0.433 ns in the layout of ``eco_1``, and
  +0.051 ns with the first version above and the new ECO, where the flow read
  +0.30 ns.
* Hold in every mode is lower than before, since the ECO no longer pads ends
  that meet its margin, and func hold went from +0.120 to +0.097 ns.
* Sign-off's clock_skew figure reads 0.259 ns against 0.337 ns before. Its
  clocks check passed in both, and so did the project's check-clocks.
* Sign-off ran on an earlier build of the last run at two threads, before
  only comments changed, and its DEF is byte for byte that of the final
  folder. No whole sign-off was run, and the scan shift bench was not run on
  the new netlist.
