import json
import re
import sys

# The design file of a metal revision: the base design file with the revision define and the
# bench's expected ID byte (+id_revision=HH, base revision in the high digit) set to that revision
source, metal = sys.argv[1], int(sys.argv[2])
design = json.load(open(source))
if "MSA_METAL_REVISION" not in design.get("defines", {}):
    sys.exit(f"{source} defines no MSA_METAL_REVISION")
design["defines"]["MSA_METAL_REVISION"] = str(metal)
runs = design["bench"]["plusargs"]
if not any("+id_revision=" in run for run in runs):
    sys.exit(f"no bench run of {source} gives +id_revision")
design["bench"]["plusargs"] = [re.sub(r"\+id_revision=([0-9A-Fa-f])[0-9A-Fa-f]", lambda found: f"+id_revision={found.group(1)}{metal:x}", run)
                               for run in runs]
print(json.dumps(design, indent=2))
