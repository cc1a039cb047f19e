import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

PARTITION = "cem_partition"
TOP = "tektite_cem"
LEVELS = [PARTITION, TOP]
PARTITION_INSTANCES = [f"u_partition_{index}" for index in range(4)]

# Layout stages in flow order. The clock tree stands from 7_cts on and the
# wires are drawn from 9_drt on.
STAGES = ["6_place", "7_cts", "8_grt", "9_drt", "10_fill", "final"]
TREE_STAGES = STAGES[STAGES.index("7_cts"):]
ROUTED_STAGES = STAGES[STAGES.index("9_drt"):]

# Kit corner names, as the cells' Liberty files end
KIT_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


class CheckFailed(Exception):
    pass


def make_variables(path):
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"no technology set-up at {path}")
    variables = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^(\w+)\s*:?=\s*(.*)$", line)
        if not match:
            raise CheckFailed(f"unread line in {path}: {line}")
        variables[match.group(1)] = match.group(2).strip()
    return variables


def liberty_units(path):
    # Resistance and capacitance units of a Liberty file, in ohm and fF
    text = Path(path).read_text(errors="replace")[:20000]
    resistance = re.search(r'pulling_resistance_unit\s*:\s*"?(\d*\.?\d*)\s*(kohm|ohm)"?', text)
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*(\d*\.?\d*)\s*,\s*(pf|ff)\s*\)", text, re.I)
    if not resistance or not capacitance:
        raise CheckFailed(f"no resistance or capacitance unit in {path}")
    ohms = float(resistance.group(1) or 1) * (1000.0 if resistance.group(2) == "kohm" else 1.0)
    femtofarads = float(capacitance.group(1) or 1) * (1000.0 if capacitance.group(2).lower() == "pf" else 1.0)
    return ohms, femtofarads


class Layout:
    def __init__(self, build):
        self.build = Path(build)

    def folder(self, level, stage="final"):
        return self.build / "layout" / level

    def stage_path(self, level, stage, suffix=".odb"):
        return self.folder(level, stage) / f"{stage}{suffix}"

    def current(self, database, before):
        # The flow records the checksums of a stage's inputs in STAGE.sum
        # before it runs the stage. A database older than that record, or a
        # record of another previous database than the one on disk, belongs to
        # an earlier run.
        record = database.with_suffix(".sum")
        if not record.is_file():
            return True
        if record.stat().st_mtime > database.stat().st_mtime:
            return False
        for line in record.read_text().splitlines():
            words = line.split()
            for path in (before.with_suffix(".def"), before.with_suffix(".odb")):
                if len(words) == 2 and Path(words[1]).name == path.name:
                    return path.is_file() and hashlib.sha1(path.read_bytes()).hexdigest() == words[0]
        return True

    def stages(self, level, among=STAGES):
        # Stages of the current run, up to the first that is missing or stale
        chain = [(stage, self.stage_path(level, stage)) for stage in STAGES]
        found = []
        previous = self.stage_path(level, "5_stitch")
        for stage, database in chain:
            if not database.is_file():
                continue
            if not self.current(database, previous):
                break
            found.append(stage)
            previous = database
        return [stage for stage in found if stage in among]

    def latest(self, level, among=STAGES):
        found = self.stages(level, among)
        if not found:
            raise CheckFailed(f"{level} has no database of the stages {', '.join(among)} in {self.folder(level)}")
        return found[-1]


class Flow(Layout):
    def __init__(self, arguments):
        super().__init__(arguments.build)
        self.tech = make_variables(arguments.tech_mk)
        self.tech_dir = Path(arguments.tech_mk).parent
        self.rc_pattern = arguments.rc
        self.partition_lef = arguments.partition_lef
        self.partition_lib = arguments.partition_lib
        self.router = shlex.split(arguments.router)
        self.threads = str(arguments.threads)
        self.timeout = arguments.timeout

    def libraries(self, corner):
        name = f"{corner.upper()}_LIB_FILES"
        if name not in self.tech:
            raise CheckFailed(f"the technology set-up has no {name}")
        return self.tech[name].split()

    def rc_file(self, level):
        # Estimation values before routing of the level
        path = Path(self.rc_pattern.replace("{level}", level))
        if not path.is_file():
            raise CheckFailed(f"no estimation values of {level} at {path}")
        return path

    def partition_view(self, corner):
        path = Path(self.partition_lib.replace("{corner}", corner))
        if not path.is_file():
            raise CheckFailed(f"no {corner} timing view of the partition at {path}")
        return str(path)

    def plain_environment(self, **more):
        environment = dict(os.environ)
        environment.update({key: str(value) for key, value in more.items()})
        return environment

    def environment(self, level, stage, corner="slow", **more):
        # What flow/load.tcl reads to load stage STAGE of LEVEL
        macro_lefs = self.tech["MACRO_LEFS"]
        libraries = self.libraries(corner)
        if level == TOP:
            if not Path(self.partition_lef).is_file():
                raise CheckFailed(f"no partition abstract at {self.partition_lef}")
            macro_lefs += f" {self.partition_lef}"
            libraries.append(self.partition_view(corner))
        return self.plain_environment(**{
            "DESIGN": level,
            "LAYOUT_DIR": str(self.folder(level, stage)),
            "SETTINGS": f"flow/settings/{level}.tcl",
            "TECH_LEF": self.tech["TECH_LEF"],
            "SC_LEF": self.tech["SC_LEF"],
            "MACRO_LEFS": macro_lefs,
            "LIB_FILES": " ".join(libraries),
            "TRACKS_TCL": str(self.tech_dir / "tracks.tcl"),
            "RC_TCL": str(self.rc_file(level)),
            "DONT_USE_FILE": str(self.tech_dir / "dont_use.txt"),
            "THREADS": self.threads,
            "SDC": f"constraints/{level}.func.sdc",
            "FROM_STAGE": stage,
        } | more)

    def run(self, script, log, environment):
        log = Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        command = self.router + [str(log), script]
        try:
            run = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=self.timeout)
        except FileNotFoundError:
            raise CheckFailed(f"router not found: {command[0]}")
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{script} took longer than {self.timeout} s, see {log}")
        output = run.stdout + run.stderr
        log.with_suffix(".out").write_text(output)
        errors = [line for line in output.splitlines() if line.startswith("[ERROR") or line.startswith("Error")]
        if run.returncode != 0 or errors:
            detail = errors[0] if errors else "\n".join(output.splitlines()[-5:])
            raise CheckFailed(f"{script} failed (exit {run.returncode}): {detail}; see {log}")
        return output


def add_flow_arguments(parser):
    parser.add_argument("--build", default="build")
    parser.add_argument("--tech-mk", default="build/tech/tech.mk", help="make variables of the technology set-up")
    parser.add_argument("--rc", default="build/tech/rc/{level}.tcl",
                        help="estimation values before routing, with {level} for the level")
    parser.add_argument("--partition-lef", default=f"build/layout/{PARTITION}/{PARTITION}.lef")
    parser.add_argument("--partition-lib", default=f"build/layout/{PARTITION}/{PARTITION}_{{corner}}.lib",
                        help="the partition's timing view, with {corner} for slow, typ or fast")
    parser.add_argument("--router", required=True, help="router command line before the log and the script")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one router session")
