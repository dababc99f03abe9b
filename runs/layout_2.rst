Second full layout
==================

With the scan ports buffered and no fill on TopMetal2, the flow's own final
report was clean::

    slow  setup worst   0.560 ns, total    0.000 ns, 0 failing
    fast  hold  worst   0.090 ns, total    0.000 ns, 0 failing
    antenna violations: 0
    router violations: 0
    cells 82590, cell area 1736862 um2, macro area 1036579 um2, utilization 57.4%

Sign-off's slack and electrical checks on this layout were not::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[5], scan_in[6], scan_in[7]
    fail hold/shift/fast_1p32V_m40C: -0.050455 ns (at least 0), scan_in[6] to u_ahb.g_settings[0].g_bit[13].g_used.stored$_DFF_PN0_/SCD; 3 of 35848 endpoints miss, by 0.1372 ns in all

Two causes
----------

- Setup repair had taken out the new buffers of three scan inputs again, and
  sized down the rest: the repair steps treat cells put in by hand like their
  own. The port buffers now get dont_touch once they are wired.
- The three chains start in the fabric registers. In shift and capture those
  take core_clk through the clock mux, which the layout mode (test_mode low)
  never times, so no repair saw the 50 ps miss. Every scan input now gets a
  delay cell behind its port buffer. The scan inputs have 16 ns of budget in
  shift and 2.94 ns at 136 MHz in the layout mode, so the delay costs no setup.

=========================  ===========  ===========
Sign-off figure            Second run   Third run
=========================  ===========  ===========
Setup worst, all modes     +0.447 ns    +0.648 ns
Hold worst, all modes      -0.050 ns    +0.026 ns
Hold ends failing          7            0
Ports without a buffer     3            0
=========================  ===========  ===========
