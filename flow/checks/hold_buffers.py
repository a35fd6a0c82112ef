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

# HOLD BUFFERS
# repair_timing -hold names every buffer it inserts hold1, hold2 and so on, and later resizing
# keeps the name. The flow's hold patches after the last global route are hold_patch_ROUND_N, and
# the hold ECO's eco_hold_N.
pattern = re.compile(r"hold[0-9]+|hold_patch_[0-9]+_[0-9]+|eco_hold_[0-9]+")
cell_area = 0
hold_area = 0
hold_masters = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    area = master.getWidth() * master.getHeight()
    cell_area += area
    if pattern.fullmatch(inst.getName()):
        hold_area += area
        hold_masters[master.getName()] += 1
if not cell_area:
    print(f"HOLD BUFFERS FAIL: {database} holds no standard cells")
    sys.exit(1)

# RESULT
share = 100 * hold_area / cell_area
print(f"{block.getName()} from {database}")
masters = ", ".join(f"{name} {count}" for name, count in hold_masters.most_common())
print(f"hold buffers: {sum(hold_masters.values())}" + (f" ({masters})" if masters else ""))
print(f"hold buffer area {hold_area / dbu / dbu:.0f} um2 of {cell_area / dbu / dbu:.0f} um2 in standard cells "
      f"other than fill: {share:.2f}%, limit {limit:g}%")
print(f"HOLD BUFFERS {'PASS' if share < limit else 'FAIL'} ({block.getName()})")
sys.exit(0 if share < limit else 1)
