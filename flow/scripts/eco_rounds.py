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
import subprocess
import sys
import time

stage = pathlib.Path(os.environ["STAGE_DIR"])
rounds = int(os.environ["ECO_ROUNDS"])
antenna_rounds = int(os.environ["ANTENNA_ITERATIONS"])
openroad = os.environ["ECO_OPENROAD"].split()
work = stage / "eco"
shutil.rmtree(work, ignore_errors=True)
work.mkdir(parents=True)
logs = stage / "logs"


def step(name, command, **settings):
    """Runs one session with its log, and returns the state that it wrote, if any"""
    state = work / f"{name}.state"
    environment = dict(os.environ, ECO_STATE=str(state), **{key: str(value) for key, value in settings.items()})
    log = logs / f"6_4_eco_{name}.log"
    start = time.time()
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment).returncode
    print(f"eco: {name} {time.time() - start:.0f} s", flush=True)
    if status != 0:
        print("".join(log.read_text().splitlines(keepends=True)[-40:]))
        sys.exit(f"eco: {name} failed, log {log}")
    return state.read_text().strip() if state.exists() else None


def route(name, edited, folder):
    """Routes the changed nets of an edited database and returns the routed database"""
    routed = work / f"{name}_routed.odb"
    step(f"{name}_route", [*openroad, "-python", "flow/scripts/eco_route.py", str(folder / "edit.def"),
                           str(folder / "nets.txt"), str(edited), str(routed)])
    return routed


def edit_settings(name):
    folder = work / name
    folder.mkdir()
    return folder, dict(ECO_OUT=work / f"{name}_edit.odb", ECO_DEF=folder / "edit.def", ECO_NETS=folder / "nets.txt")


def antennas(name, database):
    """Checks antennas, repairs and routes again up to ANTENNA_ITERATIONS times; returns the database"""
    for repair in range(antenna_rounds + 1):
        label = f"{name}_antenna{repair}"
        folder, settings = edit_settings(label)
        state = step(label, [*openroad, "flow/common/eco_antenna.tcl"], ECO_IN=database,
                     ECO_REPORT=stage / "reports" / f"6_4_eco_{label}.txt", ECO_LAST=int(repair == antenna_rounds),
                     **settings)
        if state == "clean":
            return database
        if state == "violations":
            print(f"eco: {name}: antenna violations left after {antenna_rounds} repairs, "
                  f"listed in reports/6_4_eco_{label}.txt")
            return database
        if state != "edited":
            sys.exit(f"eco: {label} ended without a state")
        database = route(label, settings["ECO_OUT"], folder)
    return database


database = stage / "6_3_fill.odb"
last = None
for number in range(rounds):
    name = f"round{number}"
    spef = stage / f"6_4_eco_{number}.spef"
    step(f"{name}_extract", [*openroad, "flow/common/eco_extract.tcl"], ECO_IN=database, ECO_SPEF=spef)
    folder, settings = edit_settings(name)
    last = step(name, [*openroad, "flow/common/eco.tcl"], ECO_IN=database, ECO_SPEF=spef, ECO_ROUND=number,
                **settings)
    if last == "unchanged":
        break
    if last != "edited":
        sys.exit(f"eco: {name} ended without a state")
    database = antennas(name, route(name, settings["ECO_OUT"], folder))

# LAST ROUTES
# When the last round mended something, its routes are extracted once more and judged
if last == "edited":
    spef = stage / "6_4_eco_last.spef"
    step("last_extract", [*openroad, "flow/common/eco_extract.tcl"], ECO_IN=database, ECO_SPEF=spef)
    step("last", [*openroad, "flow/common/eco.tcl"], ECO_IN=database, ECO_SPEF=spef, ECO_ROUND="last", ECO_JUDGE=1)
    print("eco: the last round's routes are judged in 6_4_eco_hold_last.txt and 6_4_eco_electrical_last.txt")
shutil.copyfile(database, stage / "6_4_eco.odb")
print(f"eco: 6_4_eco.odb is {database.relative_to(stage)}")
