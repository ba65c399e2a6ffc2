# Antenna figures of the abstract's signal pins, from the routed block
import re
import sys

import odb

build_dir = "build/rse"
lef_path = f"{build_dir}/views/rse.lef"

db = odb.dbDatabase.create()
odb.read_db(db, f"{build_dir}/final.odb")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# Wire area of a net on one layer
# Each routed segment counts as its length plus one width, times the layer's width. Vias and the
# router's small patches are left out.
def wire_area(net, layer):
    wire = net.getWire()
    if wire is None:
        return 0.0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    area = 0.0
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
            current = decoder.getLayer()
            if previous is not None and current.getName() == layer.getName():
                length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                if length > 0:
                    width = layer.getWidth()
                    area += (length + width) * width
            previous = point
    return area / (dbu * dbu)


# Figures of each port
# Inputs carry the gate area of every cell input on their net and the port diode's diffusion,
# outputs the diffusion of their driver. Both carry the block's own metal on the pin's layer.
figures = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    net = bterm.getNet()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if net is None or not boxes:
        sys.exit(f"abstract_antenna: port {name} has no net or no pin shape")
    layer = boxes[0].getTechLayer()
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    metal = wire_area(net, layer) + sum(box.getDX() * box.getDY() for box in boxes) / (dbu * dbu)
    if bterm.getIoType() == "INPUT" and gate <= 0.0:
        sys.exit(f"abstract_antenna: input {name} reaches no gate")
    if bterm.getIoType() == "OUTPUT" and diffusion <= 0.0:
        sys.exit(f"abstract_antenna: output {name} has no driver's diffusion")
    figures[name] = (layer.getName(), metal, diffusion, gate)

# Pins of the abstract
# The figures follow each pin's USE line, in the form the kit's SRAM abstracts use.
with open(lef_path) as file:
    lines = file.read().split("\n")
if any("ANTENNA" in line for line in lines):
    sys.exit(f"abstract_antenna: {lef_path} already has antenna figures")
out = []
pin = None
written = set()
for line in lines:
    out.append(line)
    match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
        continue
    if pin in figures and re.match(r"^\s*USE\s+SIGNAL\s*;\s*$", line):
        layer, metal, diffusion, gate = figures[pin]
        out.append(f"    ANTENNAPARTIALMETALAREA {metal:.4f} LAYER {layer} ;")
        if diffusion > 0.0:
            out.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0.0:
            out.append("    ANTENNAMODEL OXIDE1 ;")
            out.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        written.add(pin)
        pin = None
missing = sorted(set(figures) - written)
if missing:
    sys.exit(f"abstract_antenna: {len(missing)} ports have no signal pin in {lef_path}, first {missing[0]}")
with open(lef_path, "w") as file:
    file.write("\n".join(out))
inputs = [figures[name] for name in figures if block.findBTerm(name).getIoType() == "INPUT"]
print(f"abstract_antenna: {len(written)} pins, input gate area up to {max(f[3] for f in inputs):.4f} um2, "
      f"block metal on the pin layer up to {max(f[1] for f in figures.values()):.2f} um2")
