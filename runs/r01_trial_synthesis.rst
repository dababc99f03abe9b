Trial synthesis and the choice of LANES
=======================================

The whole RTL was synthesized at LANES = 4 with the kit's slow Liberty, the
technology LEF for wire estimates and every register kept by name
(``make synth``, cell counts by unit from ``cells_by_unit.rpt``). The figures
below come from commit 1dbbd8d.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Plan (cells)
   * - u_front_labeler
     - 19,352
     - 4,671
     - 9,500
   * - u_rear_labeler
     - 19,247
     - 4,670
     - 9,500
   * - u_correlator, u_front_table, u_rear_queue
     - 12,903
     - 3,876
     - 4,500
   * - u_fusion, u_valve
     - 3,226
     - 539
     - 1,500
   * - u_ahb, u_core_control, u_core_reset
     - 5,064
     - 2,676
     - 3,000
   * - u_bist
     - 149
     - 52
     - 1,800 (with collars)
   * - top (port band, data gates)
     - 2,229
     - 183
     -
   * - Total
     - 62,170
     - 16,667
     - about 30,000

Synthesis estimates the core_clk paths as met with 5 ps to spare. The
latest path runs inside the front labeler, from its run queue head to the
prefetch slots.

Diagnosis
---------

The design is twice the planned size. The plan's estimate did not count the
flat merge table and its single-clock rewrite (about 8,400 cells a labeler),
the run queue and prefetch slots, the settings held twice (shadow and
active) beside every user, the 1,024 matched flags and the winning record
held in each lane. The collars sit inside the SRAM wrappers and are counted
with their units.

Decision
--------

LANES stays at 4, the lowest legal value and so the nearest to 31,000
cells. Four lanes settle 136 objects a line in the object path's unit
simulation, so DR-1 does not force five. The total is 170 cells over the
specification's ceiling of 62,000 cells; the sign-off size check allows 1.5
times that figure, but the labelers' size is an open item for the next RTL
pass (merge table encoding, run queue and prefetch depth).

Not checked here: timing after placement (next run) and power.
