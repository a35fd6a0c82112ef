import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--defines", action="store_true", help="print the design's defines as -D words")
parser.add_argument("--skip", default="", help="leave out files under this folder")
arguments = parser.parse_args()

design = json.load(open(arguments.design))

if arguments.defines:
    print(" ".join(f"-D{name}={value}" for name, value in design.get("defines", {}).items()))
else:
    # The package comes first, since every other file imports it
    package = [name for name in design["files"] if name.endswith("rtl/common/msa_pkg.sv")]
    files = package + [name for name in design["files"] if name not in package]
    if arguments.skip:
        files = [name for name in files if not name.startswith(arguments.skip)]
    print(" ".join(files))
