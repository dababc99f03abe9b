Runs
====

Each run below decided something about the layout flow, and each has a short
record in this folder. Timing is at the slow corner for setup and the fast
corner for hold, with 5% derates, on global-route estimates up to the global
route and on extracted wires after the detailed route. Overflow is the global
router's count of tracks over the derated capacity of its gcell edges. Area is
the standard-cell area, fill and decap left out, and utilization counts cells
and macros over the core.

=======================  ==============  ========  ========  ==============  ========  =====  ============  =====
Run                      Stage reached   WNS (ns)  TNS (ns)  Hold (ns)       Overflow  DRC    Area (um2)    Util
=======================  ==============  ========  ========  ==============  ========  =====  ============  =====
`trial_synthesis`_       synthesis       +0.005    n/a       n/a             n/a       n/a    1,281,035     n/a
`tree_trials`_           clock tree      n/a       n/a       n/a             n/a       n/a    n/a           n/a
`route_decap`_           global route    +0.45     0.00      +0.10           1040      n/a    n/a           57%
`layout_1`_              GDS             +0.51     0.00      -0.04           1040      0      1,739,033     57.4%
`layout_2`_              GDS             +0.56     0.00      +0.09 (-0.05)   957       0      1,736,862     57.4%
`layout_3`_              GDS             +0.43     0.00      +0.05 (+0.026)  772       0      1,729,740     57.2%
`fill_density`_          GDS             +0.36     0.00      +0.05 (+0.026)  772       0      1,729,740     57.2%
`signoff_first`_         sign-off        (+0.648)  0.00      (+0.026)        772       3      1,729,740     57.2%
`layout_4`_              GDS             +0.41     0.00      +0.08           939       0      1,753,503     57.2%
`signoff_second`_        sign-off        (+0.440)  0.00      (+0.018)        148       1      1,778,566     57.7%
`eco_1`_                 GDS             +0.34     0.00      +0.10 (+0.097)  148       0      1,800,857     58.2%
`signoff_third`_         sign-off        (+0.433)  0.00      (+0.097)        148       1      1,800,857     58.2%
`layout_5`_              GDS             +0.48     0.00      +0.08 (+0.063)  0         0      1,778,488     57.7%
`layout_6`_              GDS             +0.48     0.00      +0.08 (+0.063)  0         0      1,778,488     57.7%
`signoff_closing`_       sign-off        (+0.761)  0.00      (+0.099)        0         1      1,764,978     57.4%
`layout_7`_ first        GDS             +0.57     0.00      +0.08           6         0      1,871,690     59.6%
`layout_7`_ blockage     GDS             +0.41     0.00      +0.08           1         0      1,850,120     59.2%
`signoff_scan_end`_      sign-off        (+0.487)  0.00      (+0.059)        1         1      1,850,100     59.2%
`layout_7`_ scan end     GDS             +0.50     0.00      +0.08           1         0      1,862,050     59.4%
`layout_7`_ branch       GDS             +0.53     0.00      +0.08           1         0      1,865,539     59.5%
`signoff_release`_       sign-off        (+0.954)  0.00      (+0.089)        1         1      1,865,540     59.5%
`eco_release_1_2`_       GDS             +0.53     0.00      +0.08           n/a       0      1,865,539     59.5%
`signoff_release_1_2`_   sign-off        (+0.955)  0.00      (+0.089)        n/a       1      1,865,540     59.5%
`area_recovery`_         synthesis       n/a       n/a       n/a             n/a       n/a    1,545,311     52.9%
`layout_8`_ first        GDS             +0.48     0.00      +0.08 (-0.077)  17        0      1,749,767     57.1%
`layout_8`_ LEF R        GDS             +0.48     0.00      +0.08 (+0.079)  17        0      1,759,952     57.3%
`layout_8`_ release      GDS             +0.37     0.00      +0.07 (+0.089)  1         0      1,795,717     58.0%
`signoff_release_2_0`_   sign-off        (+1.030)  0.00      (+0.089)        1         1      1,795,717     58.0%
`layout_9`_              GDS             +0.14     0.00      +0.07 (+0.026)  550       0      2,998,095     73.7%
`signoff_2_1_first`_     sign-off        (+0.224)  0.00      (+0.059)        550       5      3,006,080     82.9%
`run_queue_bound`_ 128   placement       n/a       n/a       n/a             n/a       n/a    2,203,741     66.4%
`run_queue_bound`_ 148   placement       n/a       n/a       n/a             n/a       n/a    2,333,051     69.1%
`run_queue_bound`_ 260   placement       n/a       n/a       n/a             n/a       n/a    3,012,046     83.0%
`both_views_bypass`_ A   floorplan       n/a       n/a       n/a             n/a       n/a    2,595,759     74.4%
`both_views_bypass`_ B   floorplan       n/a       n/a       n/a             n/a       n/a    3,264,456     88.2%
`layout_10`_ n6          GDS             -0.55     -2.85     +0.07           640       0      3,148,278     75.2%
`layout_10`_ a1          GDS             +0.04     0.00      +0.07 (+0.057)  222       0      3,094,858     74.4%
`signoff_faults`_        sign-off        (+0.197)  0.00      (+0.057)        222       1      3,094,900     74.4%
=======================  ==============  ========  ========  ==============  ========  =====  ============  =====

Figures in brackets are sign-off's own, over all modes and corners. Sign-off
was run on its slack and electrical checks only, from the second layout on.
For the runs of ``layout_7`` the overflow is what the global-route stage
left after its repairs; the record gives the first pass too. The ECO of
release 1.2 routes only its 27 touched nets incrementally on release 1.1's
routed database, so it has no overflow figure of its own. The area of
``area_recovery`` is the netlist's at scan size, and its utilization that of
the outline report. ``layout_8`` first is the netlist with run queues of 16
entries, LEF R the same with the hold ECO on the LEF's resistance, and
release the release netlist on the floorplan with both accumulators 35 um
from the core edge.
``signoff_2_1_first`` is the whole sign-off of 3296ea8, the third run of
``layout_9``; its DRC count is the five rules that failed, its utilization
sign-off's cell area and the macros over the core.
``layout_9`` is the RTL of 0bef7c1 (release 2.1 in work); its area is the
flow's final report's cell area, its utilization the outline report's at
scan size, and its bracketed hold sign-off's slack check (setup +0.160 ns
there). The rows of
``run_queue_bound`` are release 2.0's RTL with run queues of
128, 148 and 260 entries, through placement only; their area is the
netlist's at scan size and their utilization counts it with the macros.
The rows of ``both_views_bypass`` are release 2.1's RTL with the two
candidates for the both-views bypass loss, through the floorplan's outline
report only, with the same figures.

The rows of ``layout_10`` are the RTL of the function faults' mends, n6
with bypass buffers of 16 and a1 with 10 (the head's layout); their area
is the flow's final report's cell area and their utilization the outline
report's at scan size, and a1's bracketed hold is sign-off's slack check
(setup +0.197 ns there).

Records of function runs without a layout: run_queue_cases (the replayed
run queue cases on release 2.0's RTL), function_faults and
rtl_check_reject.

.. _tree_trials: tree_trials.rst
.. _route_decap: route_decap.rst
.. _layout_1: layout_1.rst
.. _layout_2: layout_2.rst
.. _layout_3: layout_3.rst
.. _fill_density: fill_density.rst
.. _signoff_first: signoff_first.rst
.. _layout_4: layout_4.rst
.. _signoff_second: signoff_second.rst
.. _eco_1: eco_1.rst
.. _signoff_third: signoff_third.rst
.. _layout_5: layout_5.rst
.. _layout_6: layout_6.rst
.. _signoff_closing: signoff_closing.rst
.. _layout_7: layout_7.rst
.. _signoff_scan_end: signoff_scan_end.rst
.. _signoff_release: signoff_release.rst
.. _eco_release_1_2: eco_release_1_2.rst
.. _signoff_release_1_2: signoff_release_1_2.rst
.. _trial_synthesis: r01_trial_synthesis.rst
.. _area_recovery: r02_area_recovery.rst
.. _layout_8: layout_8.rst
.. _signoff_release_2_0: signoff_release_2_0.rst
.. _run_queue_bound: r21_run_queue_bound.rst
.. _layout_9: layout_9.rst
.. _both_views_bypass: r21_both_views_bypass.rst
.. _signoff_2_1_first: signoff_2_1_first.rst
.. _layout_10: layout_10.rst
.. _signoff_faults: signoff_function_faults.rst
