import json
import sys

design = json.load(open(sys.argv[1]))
package = [name for name in design["files"] if name.endswith("rtl/common/msa_pkg.sv")]
files = package + [name for name in design["files"] if name not in package]
print(" ".join(files))
