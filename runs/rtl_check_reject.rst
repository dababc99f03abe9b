The rtl check's undecided compare point
=======================================

Sign-off's rtl check proves the final netlist against the RTL register by
register. In releases 1.1 and 1.2 it left one of its 57,348 compare points,
u_fusion.decision_reject, undecided, so that point rested on random runs of
20,000 cycles (note in signoff_release and signoff_release_1_2).

Cause
-----

The check's folder of the release 1.1 run was kept (points.txt,
abc.aig, abc.rest.aig and its ABC log). points.txt names
``undecided registers u_fusion.decision_reject``. After the check's
``&fraig`` the rest miter has one output, 849 AND gates over 112 inputs: the
exclusive-or of an RTL side (351 gates) and a netlist side (425 gates) over
the same 67 register outputs, the four product registers of the pair score,
PAIR_MIN and the two stage flags.

``decision_reject`` took the sign of ``front_low + 16 front_high + rear_low
+ 16 rear_high - PAIR_MIN``. Synthesis builds that as one operator of five
rows whose only output is bit 18, with one carry network, and the RTL reader
builds another adder tree for the same sum. The two sides share no internal
net, so ``&fraig -x -C 3000`` found no equivalence (7 SAT calls, none proved)
and the cone stayed whole. The same cone is proved with a conflict limit of
12,000 (1.5 s), and release 1.1's with 30,000, so it was just over the
check's budget. Writing the comparison as ``score >= PAIR_MIN``, or the sum
in two halves, gave a netlist identical to the first and the same result.

Change
------

The score is now the sum of its low and high halves, each half and the
score kept as nets (``(* keep *)``), and the reject is ``pair_score >=
PAIR_MIN`` in the same clock, as the specification states it (commit
12824d7). A kept net ends the sum, so the netlist has the bits that the RTL
names. The score is at most 130,050, so its 18 bits lose no carry for any
register values.

Evidence
--------

These runs were made from a scratch folder with Yosys and yosys-abc; none of
them is part of the flow, and sign-off's own result is the one of record.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - RTL of the old and the new fusion unit against each other, every
       register's next state and 47 output bits, every input and register
       value free (``iprove``)
     - equal, 1.2 s; with ``>`` in place of ``>=`` it fails on
       decision_reject
   * - The check's ABC command on the kept release 1.1 miter
     - 849 gates left, undecided
   * - The same command on a miter of the whole design, rebuilt the way the
       check's files show (registers cut by name, clock gates as enables),
       old fusion unit
     - 874 gates left, undecided, no counterexample
   * - The same with the new fusion unit, on the tree with release 2.0's
       other changes
     - 0 gates left, proved in 0.71 s, largest SAT call 200 conflicts of
       3,000

The score path is longer now: on the synthesized netlist, gate delays only
at the slow corner, the slack into decision_reject falls from 4.54 to
2.17 ns. It is not among the worst paths after layout.

In the release run (run record signoff_release_2_0, commit a9efffd) the rtl
check passed with no point left to random runs: its points.txt is empty,
and the note of releases 1.1 and 1.2 is gone.
