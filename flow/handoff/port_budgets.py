import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: port_budgets.py SIGNOFF_TOML")
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)


def window(entry, key):
    if key not in entry:
        return "-"
    low, high = entry[key]
    return f"{low:.2f} to {high:.2f}"


entries = config.get("timing", {}).get("port", [])
budgets = [entry for entry in entries if "input_ns" in entry or "output_ns" in entry]
if not budgets:
    sys.exit(f"{sys.argv[1]}: no [[timing.port]] budget")

print(f"port budgets of {sys.argv[1]}, ns from the mean register clock arrival")
print(f"{'ports':<24} {'modes':<12} {'input':>16} {'output':>16}")
for entry in budgets:
    print(f"{' '.join(entry['name']):<24} {' '.join(entry.get('modes', ['all'])):<12} "
          f"{window(entry, 'input_ns'):>16} {window(entry, 'output_ns'):>16}")
for entry in entries:
    if "driver" in entry or "load_ff" in entry:
        print(f"{' '.join(entry['name'])}: inputs driven by {entry.get('driver', '-')}, "
              f"outputs loaded with {entry.get('load_ff', '-')} fF")
