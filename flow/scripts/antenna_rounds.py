# The first detailed route and its antenna rounds. The first session places the decap fill and
# routes the whole level (flow/common/detail_route.tcl). Each round then checks antennas, inserts
# diodes with the fill taken out only around the gates that need them, and routes only the nets
# that it changed, around every other wire as it stands, as the ECO's rounds do
# (flow/common/eco_antenna.tcl, flow/scripts/eco_route.py). Through run r22 each round removed all
# fill and routed the whole level again, which took 21 and 10 minutes for the top's two rounds.
#
# Usage: antenna_rounds.py, with STAGE_DIR, ANTENNA_ITERATIONS and ECO_OPENROAD (the OpenROAD
# command line with its thread count) in the environment. Writes STAGE_DIR/6_2_route.odb.
import os
import pathlib
import shutil

from eco_steps import Steps

stage = pathlib.Path(os.environ["STAGE_DIR"])
steps = Steps(stage, "6_2_route", "route", "route")
first = steps.work / "first.odb"
steps.step("first", [*steps.openroad, "flow/common/detail_route.tcl"], ROUTE_OUT=first)
database = steps.antennas("", first, int(os.environ["ANTENNA_ITERATIONS"]), stage / "reports" / "6_2_antennas.txt")
shutil.copyfile(database, stage / "6_2_route.odb")
print(f"route: 6_2_route.odb is {database.relative_to(stage)}")
