# The rounds of the closure ECO. Each round extracts its database in a session of its own
# (flow/common/eco_extract.tcl), mends hold and load misses on that extraction
# (flow/common/eco.tcl), routes only the nets that the edits changed, around every other wire as it
# stands (flow/scripts/eco_route.py), and checks and repairs antennas the same way
# (flow/common/eco_antenna.tcl). The rounds stop when a round finds nothing to mend, or after
# ECO_ROUNDS. Through run r20 each round cleared every signal wire and routed the whole design
# again, which took about 40 minutes a round at the top once the decap fill was in.
#
# Usage: eco_rounds.py, with STAGE_DIR, ECO_ROUNDS, ANTENNA_ITERATIONS and ECO_OPENROAD (the
# OpenROAD command line with its thread count) in the environment. Writes STAGE_DIR/6_4_eco.odb.
import os
import pathlib
import shutil
import sys

from eco_steps import Steps

stage = pathlib.Path(os.environ["STAGE_DIR"])
rounds = int(os.environ["ECO_ROUNDS"])
antenna_rounds = int(os.environ["ANTENNA_ITERATIONS"])
steps = Steps(stage, "6_4_eco", "eco", "eco")
openroad = steps.openroad

database = stage / "6_3_fill.odb"
last = None
for number in range(rounds):
    name = f"round{number}"
    spef = stage / f"6_4_eco_{number}.spef"
    steps.step(f"{name}_extract", [*openroad, "flow/common/eco_extract.tcl"], ECO_IN=database, ECO_SPEF=spef)
    folder, settings = steps.edit_settings(name)
    last = steps.step(name, [*openroad, "flow/common/eco.tcl"], ECO_IN=database, ECO_SPEF=spef, ECO_ROUND=number,
                      **settings)
    if last == "unchanged":
        break
    if last != "edited":
        sys.exit(f"eco: {name} ended without a state")
    database = steps.antennas(name, steps.route(name, settings["ECO_OUT"], folder), antenna_rounds)

# LAST ROUTES
# When the last round mended something, its routes are extracted once more and judged
if last == "edited":
    spef = stage / "6_4_eco_last.spef"
    steps.step("last_extract", [*openroad, "flow/common/eco_extract.tcl"], ECO_IN=database, ECO_SPEF=spef)
    steps.step("last", [*openroad, "flow/common/eco.tcl"], ECO_IN=database, ECO_SPEF=spef, ECO_ROUND="last",
               ECO_JUDGE=1)
    print("eco: the last round's routes are judged in 6_4_eco_hold_last.txt and 6_4_eco_electrical_last.txt")
shutil.copyfile(database, stage / "6_4_eco.odb")
print(f"eco: 6_4_eco.odb is {database.relative_to(stage)}")
