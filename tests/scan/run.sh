#!/bin/bash
# Usage: tests/scan/run.sh station|top [NETLIST [EDITS]]
# NETLIST replaces the netlist written from the level's placed database. EDITS is the late fix's
# edit list that made NETLIST, whose used spare flops count as design flops.
set -uo pipefail

level=${1:-}
given=${2:-}
edits=${3:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
station_odb=build/msa_station/4_place.odb

fail() {
  echo "SCAN FAIL ($level): $1"
  exit 1
}

case $level in
  station)
    top=msa_station
    odb=$station_odb
    clocks=core_clk
    ;;
  top)
    top=navsari_msa
    odb=build/navsari_msa/4_place.odb
    clocks="core_clk fab_clk"
    ;;
  *)
    fail "level '$level' is neither station nor top"
    ;;
esac

work=build/checks/scan_$level
mkdir -p $work

# NETLISTS
# The top instantiates the station by name, so the station's netlist goes in beside it
write_netlist() {
  [ -f "$1" ] || fail "no $1"
  SCAN_ODB=$1 SCAN_NETLIST=$2 openroad -no_splash -exit -threads 1 tests/scan/write_netlist.tcl \
    > $2.log 2>&1 || fail "netlist of $1 not written, see $2.log"
}

if [ -n "$given" ]; then
  [ -f "$given" ] || fail "no $given"
  netlists=$given
else
  netlists=$work/$top.v
  write_netlist $odb $netlists
fi
if [ $level = top ]; then
  write_netlist $station_odb $work/msa_station.v
  netlists="$netlists $work/msa_station.v"
fi

python3 tests/kit_cells.py --output-delay 0.1 $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $work/cells.v ||
  fail "kit cell models not converted"

# CHAINS
netlist_arguments=$(for file in $netlists; do printf -- '--netlist %s ' $file; done)
if [ -n "$edits" ]; then
  [ -f "$edits" ] || fail "no $edits"
  netlist_arguments="$netlist_arguments --used-spares $edits"
fi
python3 tests/scan/chains.py --top $top $netlist_arguments \
  --cells $work/cells.v --cells $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  --clocks $clocks --header $work/chains.svh --wrapper $work/scan_dut.sv > $work/chains.log
if [ $? -ne 0 ]; then
  message=$(grep -m1 '^SCAN FAIL: ' $work/chains.log)
  fail "${message#SCAN FAIL: }"
fi

# BUILD
iverilog -g2012 -DFUNCTIONAL -I $work -s scan_tb -o $work/scan.vvp \
  $work/scan_dut.sv $netlists \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $work/cells.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  tests/scan/scan_tb.sv > $work/build.log 2>&1 ||
  fail "Icarus build failed, see $work/build.log"

# RUN
vvp -n $work/scan.vvp > $work/run.log 2>&1
result=$(grep -m1 '^SCAN ' $work/run.log)
[ -n "$result" ] || fail "simulation ended without a result, see $work/run.log"
echo "${result%%:*} ($level):${result#*:}"
[[ $result == "SCAN PASS"* ]]
