Hold ECO in the test modes
==========================

The second whole sign-off passed hold everywhere, but with +0.018 ns in
capture and shift at the fast corner, on the paths from the core's snapshot
registers into the fabric's status registers::

    u_core_control.g_snapshot[3].stored[10]$_DFF_P_/CLK   1.0364  (core branch)
    u_ahb.g_status[3].stored[10]$_DFF_PN0_/CLK             1.2242  (fabric branch, through the test clock mux)
                                        0.0184   slack (MET)

The flow repairs hold in the layout mode of the constraints, where core_clk
and hclk are asynchronous and these crossings have no hold check. In test
mode both ends run on core_clk, and the fabric branch of the tree arrives
about 0.19 ns later. On sign-off's parasitics 155 endpoints had less than
0.05 ns of hold slack in capture and 415 less than 0.08 ns, almost all of
them status register bits.

Fix
---

A scripted ECO stage now runs on the router's result (tools/eco.tcl,
``make eco``, part of ``make layout``). It loads the capture mode of the
constraints, takes out decap and fill, repairs hold only with a margin of
0.08 ns on extracted parasitics, routes again, puts the decap and fill back
and routes once more. The repair itself reported::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   0.019 |   0.000 | u_ahb.g_status\[3\].stored\[10\]$_DFF_PN0_/D
        final |     486 |    2646 |            0 |    +0.8% |   0.113 |   0.000 | u_core_control.g_counter\[8\].count\[8\]$_DFFE_PN0P_/SCD

The first routing pass after the repair left 695 violations, the next ones
2 and then none. The whole stage takes under a minute at four threads, and
a second ``make layout`` gave a byte-identical DEF.

Result
------

Sign-off's figures are from ``signoff run --only
clocks,slack,electrical,structure,crossings,antenna,routing`` of 2026-12-26
on the layout of d895e0d (all seven passed); the flow's from its final
report.

==================================  ================  ================
Figure                              Before (2b3b959)  After (d895e0d)
==================================  ================  ================
Sign-off hold, capture/shift, fast  +0.018 ns         +0.097 ns
Sign-off hold, func, fast           +0.051 ns         +0.097 ns
Sign-off setup, func, slow          +0.440 ns         +0.433 ns
Flow setup, slow                    +0.35 ns          +0.34 ns
Flow hold, fast (layout mode)       +0.08 ns          +0.10 ns
Cells                               84,192            86,838
Cell area                           1,778,566 um2     1,800,857 um2
Utilization                         57.7%             58.2%
Router and antenna violations       0                 0
==================================  ================  ================

The 2,646 cells are 3% more cells and 1.3% more cell area. The shift mode
was not repaired on its own: its hold paths are the capture mode's, and its
worst slack came out equal to capture's. The whole sign-off of this layout
is recorded separately.
