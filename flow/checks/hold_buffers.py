import collections
import os
import pathlib
import re
import sys

from openroad import Design, Tech

database = sys.argv[1]
limit = float(os.environ["HOLD_AREA_LIMIT"])
if not pathlib.Path(database).is_file():
    print(f"HOLD BUFFERS FAIL: no database {database}")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# HOLD REPAIR CELLS
# The inserting stages name their cells from the same list of patterns
patterns = []
for line in pathlib.Path("flow/common/hold_cells.txt").read_text().splitlines():
    fields = line.split()
    if fields and not fields[0].startswith("#"):
        patterns.append(re.compile(fields[0]))
if not patterns:
    print("HOLD BUFFERS FAIL: flow/common/hold_cells.txt holds no pattern")
    sys.exit(1)

cell_area = 0
hold_area = 0
hold_masters = collections.Counter()
hold_kinds = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    area = master.getWidth() * master.getHeight()
    cell_area += area
    kind = next((pattern.pattern for pattern in patterns if pattern.fullmatch(inst.getName())), None)
    if kind:
        hold_area += area
        hold_masters[master.getName()] += 1
        hold_kinds[kind] += 1
if not cell_area:
    print(f"HOLD BUFFERS FAIL: {database} holds no standard cells")
    sys.exit(1)

# RESULT
share = 100 * hold_area / cell_area
print(f"{block.getName()} from {database}")
masters = ", ".join(f"{name} {count}" for name, count in hold_masters.most_common())
print(f"hold buffers: {sum(hold_masters.values())}" + (f" ({masters})" if masters else ""))
print("by name: " + (", ".join(f"{pattern} {hold_kinds[pattern]}" for pattern in (p.pattern for p in patterns)) or "none"))
print(f"hold buffer area {hold_area / dbu / dbu:.0f} um2 of {cell_area / dbu / dbu:.0f} um2 in standard cells "
      f"other than fill: {share:.2f}%, limit {limit:g}%")
print(f"HOLD BUFFERS {'PASS' if share < limit else 'FAIL'} ({block.getName()})")
sys.exit(0 if share < limit else 1)
