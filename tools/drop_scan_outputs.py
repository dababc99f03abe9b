"""Copy a netlist with the scan outputs turned into inner wires.

The reference has no scan outputs, because the RTL ties them low until the
chains are stitched, so the equivalence check compares the netlist without
them and holds scan_en at 0.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
port = "    scan_out,\n"
declaration = " output [7:0] scan_out;"
if text.count(port) != 1 or text.count(declaration) != 1:
    sys.exit("drop_scan_outputs: scan_out port not found exactly once in " + source)
text = text.replace(port, "", 1).replace(declaration, " wire [7:0] scan_out;", 1)
open(target, "w").write(text)
