#!/bin/bash
# Usage: tests/fourstate/run.sh [RTL_DIR] [DESIGN]
# RTL_DIR stands in for rtl/ and must mirror its layout. DESIGN gives the defines and the expected
# ID revision, and defaults to designs/navsari_msa.json.
set -uo pipefail

rtl=${1:-rtl}
design=${2:-designs/navsari_msa.json}
work=build/checks/fourstate
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p $work

fail() {
  echo "FOURSTATE FAIL: $1"
  exit 1
}

# SOURCES
[ -f "$design" ] || fail "no $design"
sources=$(python3 flow/scripts/design_files.py $design | tr ' ' '\n' | sed "s#^rtl/#$rtl/#")
for file in $sources; do
  [ -f "$file" ] || fail "no $file"
done
defines=$(python3 flow/scripts/design_files.py --defines $design) || fail "no defines read from $design"

# The ID's low byte is the one that the bench entries of the design file give
revision=$(python3 - $design <<'PY'
import json
import re
import sys

plusargs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
values = {value for entry in plusargs for value in re.findall(r"\+id_revision=(\S+)", entry)}
if len(values) != 1:
    sys.exit(f"the bench plusargs give {len(values)} values of +id_revision: {sorted(values)}")
print(values.pop())
PY
) || fail "no single +id_revision in the bench plusargs of $design"

python3 tests/kit_cells.py $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $work/cells.v ||
  fail "kit cell models not converted"

# BUILD
iverilog -g2012 -DFUNCTIONAL $defines -s fourstate_tb -o $work/fourstate.vvp \
  $sources \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $work/cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tests/fourstate/fourstate_tb.sv > $work/build.log 2>&1 ||
  fail "Icarus build failed, see $work/build.log"

# RUN
vvp -n $work/fourstate.vvp +id_revision=$revision > $work/run.log 2>&1
result=$(grep -m1 '^FOURSTATE ' $work/run.log)
[ -n "$result" ] || fail "simulation ended without a result, see $work/run.log"
echo "$result"
[[ $result == "FOURSTATE PASS"* ]]
