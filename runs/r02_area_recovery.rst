Area recovery for release 2.0
=============================

Release 1.1's netlist filled 54.76% of the frozen core at scan size, over the
outline's 53.0%. At 53.0% the core of 4.8795 mm2 holds 1.0365 mm2 of macros
and 1,549,600 um2 of standard cells at scan size. Release 1.2's RTL (merged
into the tree at 4a89e57) synthesizes to 1,639,585 um2, so about 90,000 um2
had to go, some 1,420 scan flops of 63.5 um2 (sg13g2_sdfrbpq_1, the kit's
smallest scan flop).

All figures below are at scan size, from ``make synth`` (the slow Liberty,
every register kept by name) and the flow's ``cells_by_unit.rpt``, unless a
row says otherwise. Placement figures come from ``make check-floorplan`` on
the placed database. The counting scripts used for the tables by kind and by
register bank were run from a scratch folder and are not part of the flow.

Release 1.2 by unit and kind
----------------------------

Synthesis at medium effort, as released. Synchronizers are the flops of the
two-stage synchronizers and the core reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Scan flops (um2)
     - Clock gates
     - Synchronizers
     - Buffers and inverters
     - Other logic
     - Total (um2)
   * - u_front_labeler
     - 5,336
     - 338,861
     - 9,809
     - 0
     - 27,650
     - 129,234
     - 505,553
   * - u_rear_labeler
     - 5,335
     - 338,799
     - 9,809
     - 0
     - 27,339
     - 129,825
     - 505,772
   * - u_correlator
     - 2,105
     - 133,676
     - 2,468
     - 0
     - 7,486
     - 40,752
     - 184,382
   * - u_front_table
     - 1,543
     - 97,988
     - 2,221
     - 0
     - 6,352
     - 29,566
     - 136,127
   * - u_ahb
     - 1,793
     - 112,593
     - 864
     - 1,270
     - 771
     - 1,001
     - 116,498
   * - u_core_control
     - 888
     - 55,884
     - 771
     - 508
     - 2,431
     - 18,355
     - 77,949
   * - u_valve
     - 313
     - 19,877
     - 185
     - 0
     - 2,417
     - 9,382
     - 31,860
   * - top (port band, data gates)
     - 183
     - 11,621
     - 124
     - 0
     - 5,302
     - 13,548
     - 30,595
   * - u_fusion
     - 226
     - 14,352
     - 123
     - 0
     - 1,484
     - 11,667
     - 27,626
   * - u_rear_queue
     - 234
     - 14,860
     - 123
     - 0
     - 807
     - 2,962
     - 18,753
   * - u_bist, u_core_reset
     - 54
     - 3,302
     - 62
     - 127
     - 93
     - 841
     - 4,425
   * - Total
     - 18,010
     - 1,141,813
     - 26,557
     - 1,905
     - 82,132
     - 387,133
     - 1,639,541

Flops are 70% of the area. The largest register banks:

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - um2
   * - merge table (``u_labels.g_entry[].entry_q``), each labeler
     - 2,048
     - 130,056
   * - claimed flags of the front table
     - 1,024
     - 65,028
   * - run queue slots (``u_run_fifo.g_slot[].slot_q``), each labeler
     - 820
     - 52,073
   * - line ring of the correlator
     - 768
     - 48,771
   * - settings words and holding register of the AHB side, each
     - 659
     - 41,849
   * - core snapshot register and AHB status copies, each
     - 397
     - 25,211
   * - status counters
     - 352
     - 22,353
   * - settings shadows of the units (labelers 278 each, fusion 49,
       correlator 28, valve 24)
     - 657
     - 41,720

Growth since RTL freeze
-----------------------

Each commit's RTL was synthesized with the same script at medium effort.

.. list-table::
   :header-rows: 1

   * - RTL of commit
     - Change
     - Scan size (um2)
     - Step (um2)
   * - 830c142
     - RTL freeze, run queue of 8 entries
     - 1,548,506
     -
   * - ee5d59d
     - active settings reset to zero
     - 1,549,663
     - +1,157
   * - 70dd6be
     - settings copy and object FIFO reads bounded
     - 1,548,120
     - -1,543
   * - 2caaf40
     - retirement limit held when its slot was just overwritten
     - 1,550,278
     - +2,158
   * - 1e83ba8
     - CTRL commands at the end of the data phase
     - 1,549,300
     - -978
   * - 377ff69 (release 1.1)
     - run queues of 20 entries
     - 1,635,178
     - +85,878
   * - 4a89e57 (release 1.2)
     - commit through a quiesce
     - 1,639,585
     - +4,407

The run queues account for 85,878 of the 91,079 um2 added since RTL freeze,
43,900 um2 in each labeler (492 flops and their read and write muxes).

Recoveries
----------

Each recovery was measured at synthesis before it was made, and the
placement figures come from ``make check-floorplan`` on a layout of that
netlist (the placed cell area, with the spare groups, tap cells and the
placer's repairs). Utilization counts cells and macros over the core of
4,879,469 um2.

.. list-table::
   :header-rows: 1

   * - Step
     - Scan size (um2)
     - Step (um2)
     - Flops
     - Utilization at scan size
     - Placed cells (um2), utilization
   * - release 1.2 RTL, medium effort
     - 1,639,585
     -
     - 18,010
     - 54.85%
     - 1,743,880, 56.98% (release 1.1's placement of its RTL, 377ff69)
   * - the same RTL, high effort
     - 1,623,495
     - -16,090
     - 18,010
     - 54.52%
     - 1,719,975, 56.49%
   * - units load from the holding register, shadows and settings bus
       removed
     - 1,567,296
     - -56,199
     - 17,312
     - 53.36%
     - 1,665,026, 55.37%
   * - run queues of 16 entries (made, then withdrawn, see below)
     - 1,538,839
     - -28,457
     - 16,978
     - 52.78%
     - 1,633,472, 54.72%
   * - queues back at 20, and the pair score's sums kept as nets
       (12824d7, for the rtl proof)
     - 1,567,057
     - -239 against the shadow step
     - 17,312
     - 53.36%
     -
   * - run queue tail word in its own register
     - 1,557,595
     - -9,462
     - 17,392
     - 53.16%
     -
   * - label cache read from run_label
     - 1,554,572
     - -3,023
     - 17,376
     - 53.10%
     - 1,654,508, 55.15%
   * - synthesis flat (release 2.0)
     - 1,545,311
     - -9,261
     - 17,376
     - 52.91%
     - 1,649,647, 55.05%

The label cache step saves 3,023 um2 both with flat synthesis (1,548,334 to
1,545,311 um2) and with the hierarchical setting, which was placed.


The run queue of 16 entries rested on the line-end bound in
``rtl/dvm_labeler.sv``, which counted at most 16 runs waiting besides the
head register. The lockstep comparison bench (tests/compare), which runs
this RTL beside release 1.2's on the same inputs, found a legal stream of
dense bursts (seed 3) in which release 1.2's rear queue held 19 entries at
a line start. With 16 entries three runs were widened there and
R_RUN_OVERFLOW read 0x3e where release 1.2 read 0x3b. The bound is wrong,
the step changed the function, and it was withdrawn (0d64bf6).

Candidates measured and left:

* effort max: 368 um2 below high on the same RTL, in twice the time;
* goal area at medium effort: 3,550 um2;
* registers merged by synthesis where they are constant or equal from reset
  (no keep policy): 6,469 um2 on the 20-entry RTL, but sign-off's rtl check
  cannot follow merged registers. Of its 42 registers the label cache was
  a plain copy and is merged in the RTL; the others (lane flags, prefetch
  bits, valve and BIST flags) were not examined one by one;
* run queues of 17 or 18 entries: they change the function as 16 does.

The figures by step come from runs of the flow's synthesis script on each
commit's RTL in a scratch folder, and the placements from ``make place``
in scratch build folders or worktrees; the release figures are those of
``make synth`` and ``make check-floorplan`` on the release commit.

Release 2.0 by unit and kind
----------------------------

The release netlist is synthesized flat, so registers and clock gates are
counted by unit and the combinational cells, which are numbered at the top,
only by kind.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Scan flops and synchronizers (um2)
     - Clock gates (um2)
   * - u_front_labeler
     - 5,090
     - 323,241
     - 9,531
   * - u_rear_labeler
     - 5,089
     - 323,177
     - 9,531
   * - u_correlator
     - 2,077
     - 131,898
     - 2,437
   * - u_ahb
     - 1,793
     - 113,863
     - 864
   * - u_front_table
     - 1,543
     - 97,987
     - 2,221
   * - u_core_control
     - 849
     - 53,915
     - 740
   * - u_valve
     - 289
     - 18,353
     - 154
   * - u_rear_queue
     - 234
     - 14,860
     - 123
   * - top (port band), data gates
     - 183
     - 11,621
     - 124
   * - u_fusion
     - 175
     - 11,113
     - 93
   * - u_bist, u_core_reset
     - 54
     - 3,429
     - 62
   * - Total
     - 17,376
     - 1,103,456
     - 25,879

Beside them: 7,229 buffers and inverters (54,338 um2) and 34,207 other
logic cells (361,595 um2). Against release 1.2: 634 flops fewer (40,262 um2
at scan size), buffers and inverters 27,794 um2 fewer, other logic
25,538 um2 fewer, in all 94,274 um2 (from 1,639,585 to 1,545,311 um2 in
``cells_by_unit.rpt``).
