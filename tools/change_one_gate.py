import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: change_one_gate.py NETLIST COPY OUTPUT_BIT")
source, target, port = sys.argv[1:]

instance = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\S+)(\s*\()(.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
outputs = {"Y", "X", "Q", "GCLK", "L_HI", "L_LO"}
text = open(source).read()

# NETLIST
cells = {}
driver = {}
for match in instance.finditer(text):
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(6))}
    cells[match.group(4)] = (match, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = match.group(4)

# NEAREST NAND2 BEFORE THE PORT
# The search stops at flip-flops, so the changed gate shows at the port within
# a few clocks and a counterexample stays short.
chosen = None
seen = set()
nets = [port]
while nets and chosen is None:
    name = driver.get(nets.pop(0))
    if name is None or name in seen:
        continue
    seen.add(name)
    match, pins = cells[name]
    if match.group(2) == "sg13g2_nand2_1":
        chosen = match
    elif not match.group(2).startswith("sg13g2_sdf"):
        nets += [net for pin, net in pins.items() if pin not in outputs]
if chosen is None:
    sys.exit("change_one_gate: no NAND2 drives %s through logic in %s" % (port, source))

# COPY WITH A NOR2
# Both cells have the pins A, B and Y, so only the function changes.
start = chosen.start(2)
text = text[:start] + "sg13g2_nor2_1" + text[chosen.end(2):]
open(target, "w").write(text)
print("change_one_gate: %s before %s is now a NOR2" % (chosen.group(4), port))
