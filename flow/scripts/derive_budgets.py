import math
import re
import sys
from pathlib import Path

# Station port budgets from the flat timing port tables of both modes at the slow and fast corners.
# An input's budget is the worst arrival at the station pins over the four instances, widened by
# the margin. An output's is the time that the top's side takes after the worst required time,
# widened the same way. Each figure is rounded outward to 0.05 ns.
if len(sys.argv) != 2:
    sys.exit("usage: derive_budgets.py FLAT_DIR")
flat = Path(sys.argv[1])

MARGIN_MAX = 0.25
MARGIN_MIN = 0.15
STEP = 0.05
UNCERTAINTY_SETUP = 0.2
UNCERTAINTY_HOLD = 0.05
PERIODS = {"func": 7.5188, "shift": 40.0}
CLASSES = [
    ("link_valid, link_first, link_data", r"link_(valid|first|data)", "input"),
    ("xs_strobe, xs_ptr", r"xs_", "input"),
    ("cfg_enable, cfg_sel, cfg_we, cfg_addr, cfg_wdata", r"cfg_(enable|sel|we|addr|wdata)", "input"),
    ("scan_in", r"scan_in", "input"),
    ("link_ready", r"link_ready", "output"),
    ("lnk_bx, lnk_live", r"lnk_", "output"),
    ("sum_valid, sum_data", r"sum_", "output"),
    ("cfg_rdata", r"cfg_rdata", "output"),
    ("scan_out", r"scan_out", "output"),
]


def number(text):
    return None if text == "-" else float(text)


def port_rows(path):
    lines = path.read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("instance    port")]
    if len(starts) != 1:
        sys.exit(f"{path}: no port table")
    rows = []
    for line in lines[starts[0] + 1:]:
        fields = line.split()
        if len(fields) != 16:
            break
        rows.append({"port": fields[1], "direction": fields[2], "arrival_max": number(fields[7]),
                     "arrival_min": number(fields[8]), "required_max": number(fields[9]),
                     "required_min": number(fields[10]), "status": fields[15]})
    if not rows:
        sys.exit(f"{path}: empty port table")
    return rows


def up(value):
    return math.ceil(round(value / STEP, 6)) * STEP


def down(value):
    return math.floor(round(value / STEP, 6)) * STEP


def worst(values, pick, path, name):
    values = [value for value in values if value is not None]
    if not values:
        sys.exit(f"{path}: no timed bit of {name}")
    return pick(values)


table = []
for mode, period in PERIODS.items():
    for name, pattern, direction in CLASSES:
        figures = {}
        for corner in ("slow", "fast"):
            path = flat / f"{mode}_{corner}.txt"
            rows = [row for row in port_rows(path) if row["direction"] == direction
                    and re.match(pattern, row["port"]) and row["status"] in ("met", "MISS")]
            if direction == "input":
                late = worst([row["arrival_max"] for row in rows], max, path, name)
                early = worst([row["arrival_min"] for row in rows], min, path, name)
            else:
                late = period - UNCERTAINTY_SETUP - worst([row["required_max"] for row in rows], min, path, name)
                early = UNCERTAINTY_HOLD - worst([row["required_min"] for row in rows], max, path, name)
            figures[corner] = (late, early)
        late = max(figures["slow"][0], figures["fast"][0])
        early = min(figures["slow"][1], figures["fast"][1])
        budget = (down(early - MARGIN_MIN), up(late + MARGIN_MAX))
        table.append((mode, name, direction, figures, budget))

print(f"margin {MARGIN_MAX:.2f} ns (maximum) and {MARGIN_MIN:.2f} ns (minimum), step {STEP:.2f} ns")
print(f"{'mode':<6} {'ports':<48} {'dir':<7} {'slow_max':>8} {'slow_min':>8} {'fast_max':>8} {'fast_min':>8} "
      f"{'bud_min':>7} {'bud_max':>7}")
for mode, name, direction, figures, budget in table:
    print(f"{mode:<6} {name:<48} {direction:<7} {figures['slow'][0]:8.3f} {figures['slow'][1]:8.3f} "
          f"{figures['fast'][0]:8.3f} {figures['fast'][1]:8.3f} {budget[0]:7.2f} {budget[1]:7.2f}")
