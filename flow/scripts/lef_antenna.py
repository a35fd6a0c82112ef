import re
import sys

import odb
from openroad import Design, Tech

source, lef_path = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# ANTENNA FIGURES
# The abstract has none, so a top net into a station pin would reach the gates behind it unchecked.
# Each pin takes the gate and diffusion areas of the cell pins on its net inside the station, as the
# kit's cell LEF gives them, so that the top's antenna check and repair count them.
figures = {}
for term in block.getBTerms():
    net = term.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = {}
    diffusion = {}
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        for area, layer in (model.getGateArea() if model else []):
            gate[layer.getName()] = gate.get(layer.getName(), 0.0) + area
        for area, layer in mterm.getDiffArea():
            diffusion[layer.getName()] = diffusion.get(layer.getName(), 0.0) + area
    lines = [f"    ANTENNADIFFAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(diffusion.items())]
    if gate:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines += [f"    ANTENNAGATEAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(gate.items())]
    figures[term.getName()] = lines

with open(lef_path) as file:
    text = file.read()

added = 0


def annotate(match):
    global added
    name = match.group(1)
    if name not in figures or not figures[name]:
        return match.group(0)
    added += 1
    return match.group(0) + "\n".join(figures[name]) + "\n"


text = re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE)[^\n]*\n)+", annotate, text, flags=re.M)
missing = [name for name, lines in figures.items() if lines and f"  PIN {name}\n" not in text]
if missing:
    sys.exit(f"pins of the database missing from {lef_path}: {' '.join(missing[:5])}")
with open(lef_path, "w") as file:
    file.write(text)
print(f"antenna figures on {added} of {len(figures)} signal pins")
