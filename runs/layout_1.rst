First full layout
=================

The first run through every stage routed clean and left two faults, both
found in its final database and GDS.

Hold at a scan input
--------------------

One hold check missed at the fast corner on extracted wires::

    Startpoint: scan_in[4] (input port clocked by core_clk)
    Endpoint: valve_word_mask[30]$_DFF_PN0_
         1    0.129    0.072    0.036    0.949 v scan_in[4] (in)
                   0.101    0.034    0.983 v valve_word_mask[30]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
                           -0.105    1.018   library hold time
                                    -0.035   slack (VIOLATED)

At the global route the same path read 0.219 pF and 179 ps of wire, with
+0.153 ns of slack, so hold repair left it alone. The estimate overrates a long
wire driven straight from a port, and this one had no buffer: the scan ports
are joined to their chains after the flow buffers the ports. Six scan inputs
and three scan outputs were bare (scan_in[2] to [7], scan_out[5] to [7]). Each
now gets a buffer beside its pin before the clock tree, so the long wire is
driven from a cell and repaired like any other.

Fill on TopMetal2
-----------------

The kit's fill rules cover TopMetal2 too, and density fill put 46,438 shapes
there. TopMetal2 belongs to the chip, so the final stage takes them out again
before the DEF and GDS are written.

Results
-------

=========================  ===========  ===========
Figure                     First run    Second run
=========================  ===========  ===========
Setup worst (slow)         +0.51 ns     +0.56 ns
Hold worst (fast)          -0.040 ns    +0.090 ns
Hold ends failing (fast)   1            0
TopMetal2 fill shapes      46,438       0
Router violations          0            0
Antenna violations         0            0
=========================  ===========  ===========
