# Sessions of the ECO rounds (eco_rounds.py) and of the first route's antenna rounds
# (antenna_rounds.py). Each step is one OpenROAD session with a log of its own. An edited database
# is routed on its changed nets only, around every other wire as it stands (eco_route.py).
import os
import re
import shutil
import subprocess
import sys
import time


class Steps:
    def __init__(self, stage, prefix, folder, tag):
        self.stage = stage
        self.prefix = prefix
        self.tag = tag
        self.openroad = os.environ["ECO_OPENROAD"].split()
        self.work = stage / folder
        shutil.rmtree(self.work, ignore_errors=True)
        self.work.mkdir(parents=True)
        self.logs = stage / "logs"
        self.reports = stage / "reports"
        self.reports.mkdir(exist_ok=True)

    def step(self, name, command, **settings):
        """Runs one session with its log, and returns the state that it wrote, if any"""
        state = self.work / f"{name}.state"
        environment = dict(os.environ, ECO_STATE=str(state), **{key: str(value) for key, value in settings.items()})
        log = self.logs / f"{self.prefix}_{name}.log"
        start = time.time()
        with open(log, "w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment).returncode
        print(f"{self.tag}: {name} {time.time() - start:.0f} s", flush=True)
        if status != 0:
            print("".join(log.read_text().splitlines(keepends=True)[-40:]))
            sys.exit(f"{self.tag}: {name} failed, log {log}")
        return state.read_text().strip() if state.exists() else None

    def route(self, name, edited, folder):
        """Routes the changed nets of an edited database and returns the routed database"""
        routed = self.work / f"{name}_routed.odb"
        self.step(f"{name}_route", [*self.openroad, "-python", "flow/scripts/eco_route.py", str(folder / "edit.def"),
                                    str(folder / "nets.txt"), str(edited), str(routed)])
        return routed

    def edit_settings(self, name):
        folder = self.work / name
        folder.mkdir()
        return folder, dict(ECO_OUT=self.work / f"{name}_edit.odb", ECO_DEF=folder / "edit.def",
                            ECO_NETS=folder / "nets.txt", ECO_FILL_REPORT=self.reports / f"{self.prefix}_{name}_fill.txt")

    def antennas(self, name, database, rounds, final_report=None):
        """Checks antennas, repairs and routes again up to the given number of rounds, and returns
        the database. The last check's report is copied to the final report, if one is given."""
        for repair in range(rounds + 1):
            label = f"{name}_antenna{repair}" if name else f"antenna{repair}"
            report = self.reports / f"{self.prefix}_{label}.txt"
            folder, settings = self.edit_settings(label)
            state = self.step(label, [*self.openroad, "flow/common/eco_antenna.tcl"], ECO_IN=database,
                              ECO_REPORT=report, ECO_LAST=int(repair == rounds), **settings)
            nets = len(re.findall(r"^Net:", report.read_text(), re.MULTILINE))
            print(f"{self.tag}: {label}: {nets} nets over an antenna ratio", flush=True)
            if state in ("clean", "violations"):
                if final_report is not None:
                    shutil.copyfile(report, final_report)
                if state == "violations":
                    print(f"{self.tag}: antenna violations left after {rounds} repairs, listed in "
                          f"reports/{report.name}")
                return database
            if state != "edited":
                sys.exit(f"{self.tag}: {label} ended without a state")
            database = self.route(label, settings["ECO_OUT"], folder)
