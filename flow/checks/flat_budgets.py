import sys
import tomllib

if len(sys.argv) != 3:
    sys.exit("usage: flat_budgets.py CONFIGURATION MODE")
configuration, mode = sys.argv[1], sys.argv[2]

try:
    with open(configuration, "rb") as file:
        settings = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"{configuration}: {error}")

# PORT BUDGETS
# One line for each entry and direction that holds in the mode, in the file's order, so the
# reader can let the first entry that matches a port bind it
entries = settings.get("timing", {}).get("port", [])
lines = []
for index, entry in enumerate(entries, 1):
    modes = entry.get("modes")
    if modes is not None and mode not in modes:
        continue
    names = entry.get("name", [])
    if isinstance(names, str):
        names = [names]
    for key, direction in (("input_ns", "input"), ("output_ns", "output")):
        if key not in entry:
            continue
        if not names or any(" " in name for name in names):
            sys.exit(f"{configuration}: [[timing.port]] entry {index} has no usable name")
        low, high = entry[key]
        lines.append(f"{direction} {float(low)} {float(high)} {' '.join(names)}")

if not lines:
    sys.exit(f"{configuration}: no [[timing.port]] budget holds in mode {mode}")
print("\n".join(lines))
