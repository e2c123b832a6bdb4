#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

BUILD = Path("build")
SESSION_SCRIPT = Path(__file__).with_name("session.tcl")
LEVELS = ("clt_way", "clt_front", "clt_top")
PARTITION_MODULES = ("clt_way", "clt_front")
# Spare flops sit behind a clock gate that is shut in functional mode, so the
# timer gives them no arrival and they have no place in the skew between levels.
SPARE_FLOP = re.compile(r"(^|/)spare_[0-9]+_flop[01]/CLK$")
MONITOR_MODULE = "procmon"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
THREADS = 4

# The plan's bound on the clock offset between levels, in ps.
LEVEL_OFFSET_LIMIT = 30.0
# Sign-off's limit on clock-pin slew at TT in ASAP7 (its clocks check, which
# reads the registers' clock pins), held here at the partitions' clock pins,
# in ps.
PARTITION_CLOCK_SLEW_LIMIT = 60.0
PARTITION_CLOCK_SLEW_CORNER = "TT"
# The monitor's Liberty constraints and output window, in ps.
MONITOR_SETUP = 1500.0
MONITOR_HOLD = 300.0
MONITOR_LATEST = 3000.0
MONITOR_EARLIEST = 0.0


class CannotRun(Exception):
    pass


# LAYOUT FILES
# A folder with 6_final.v and 6_final.spef that replaces a level's layout.
LAYOUT_FOLDERS = {}
# The grade's configurations share the statement's layouts, and their runs
# stand under build/signoff/LEVEL_1125.
RUN_SUFFIX = ""
# The functional clock's period (ps) that every session is given, or None
# to leave CLK_PERIOD as the environment has it.
PERIOD = None


def layout_files(level, corner):
    """Netlist, SPEF and their source: the level's sign-off run where it read the current DEF, else the flow."""
    if level in LAYOUT_FOLDERS:
        folder = Path(LAYOUT_FOLDERS[level])
        netlist, spef = folder / "6_final.v", folder / "6_final.spef"
        missing = [str(path) for path in (netlist, spef) if not path.exists()]
        if missing:
            raise CannotRun(f"{', '.join(missing)} missing")
        return netlist, spef, f"layout copy {folder}"
    run = BUILD / "signoff" / f"{level}{RUN_SUFFIX}"
    netlist = run / "layout" / "final.v"
    spef = run / "parasitics" / f"{corner}.spef"
    final_def = BUILD / level / "6_final.def"
    if (run / "report.json").exists() and netlist.exists() and spef.exists():
        inputs = json.loads((run / "report.json").read_text()).get("inputs", {})
        recorded = inputs.get(str(final_def))
        if not final_def.exists() or recorded == file_hash(final_def):
            return netlist, spef, f"sign-off run {run}"
    netlist = BUILD / level / "6_final.v"
    spef = BUILD / level / "6_final.spef"
    missing = [str(path) for path in (netlist, spef) if not path.exists()]
    if missing:
        raise CannotRun(f"no routed layout of {level}: {', '.join(missing)} missing")
    return netlist, spef, f"flow {BUILD / level}"


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def instances(netlist, module):
    pattern = re.compile(rf"^\s*{module}\s+(\\?\S+)\s*\(", re.MULTILINE)
    return pattern.findall(Path(netlist).read_text())


# SESSIONS
def session_dir(out, level, mode, corner):
    return Path(out) / level / f"{mode}_{corner}"


def run_session(level, mode, corner, out, constraints):
    """Run one sta session unless its inputs are unchanged since the last complete one."""
    folder = session_dir(out, level, mode, corner)
    folder.mkdir(parents=True, exist_ok=True)
    sdc = Path(constraints) / level / f"{mode}.sdc"
    if not sdc.exists():
        raise CannotRun(f"{sdc} missing")
    netlist, spef, source = layout_files(level, corner)
    netlists, partition_spefs, partitions, liberty = [netlist], [], [], []
    sources = [f"{level}: {source}"]
    monitor = ""
    if level == "clt_top":
        for module in PARTITION_MODULES:
            names = instances(netlist, module)
            if not names:
                raise CannotRun(f"{netlist} has no instance of {module}")
            block_netlist, block_spef, block_source = layout_files(module, corner)
            netlists.append(block_netlist)
            sources.append(f"{module}: {block_source}")
            for name in names:
                partitions.append(name)
                partition_spefs += [name, str(block_spef)]
        monitors = instances(netlist, MONITOR_MODULE)
        if len(monitors) != 1:
            raise CannotRun(f"{netlist} has {len(monitors)} instances of {MONITOR_MODULE}, not one")
        monitor = monitors[0]
        liberty.append(f"views/procmon/procmon_{corner.lower()}.lib")

    environment = dict(os.environ, OUT_DIR=str(folder), CORNER=corner, TOP=level, SDC=str(sdc),
                       NETLISTS=" ".join(map(str, netlists)), SPEF=str(spef),
                       PARTITIONS=" ".join(partitions), PARTITION_SPEFS=" ".join(partition_spefs),
                       LIBERTY=" ".join(liberty), MONITOR=monitor)
    if PERIOD is not None:
        environment["CLK_PERIOD"] = f"{PERIOD:g}"

    constraint_files = sorted((Path(constraints) / level).glob("*.sdc")) + sorted(Path("constraints", level).glob("*.sdc"))
    watched = [SESSION_SCRIPT, Path("flow/kit.tcl"), *constraint_files, *netlists, spef,
               *[Path(path) for path in partition_spefs[1::2]], *[Path(path) for path in liberty]]
    stamp = "\n".join([f"{path} {path.stat().st_size} {path.stat().st_mtime_ns}" for path in watched]
                      + [f"CLK_PERIOD {environment.get('CLK_PERIOD', '')}"])
    results = folder / "results.txt"
    if (folder / "stamp").exists() and (folder / "stamp").read_text() == stamp and complete(results):
        return sources
    (folder / "stamp").unlink(missing_ok=True)
    results.unlink(missing_ok=True)

    with open(folder / "session.log", "w") as log:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", str(SESSION_SCRIPT)],
                             env=environment, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not complete(results):
        errors = [line for line in (folder / "session.log").read_text().splitlines() if line.startswith("Error")]
        raise CannotRun(f"the sta session stopped with exit code {run.returncode}: "
                        f"{errors[0] if errors else 'no results'}; see {folder}/session.log")
    (folder / "stamp").write_text(stamp)
    (folder / "sources.txt").write_text("\n".join(sources) + "\n")
    return sources


def complete(results):
    return results.exists() and results.read_text().rstrip().endswith("done")


def read_results(folder):
    rows = []
    for line in (folder / "results.txt").read_text().splitlines():
        rows.append(line.split("\t"))
    return rows


def sessions(args, modes=MODES):
    """Yield (level, mode, corner, folder or None, reason) for every session the check needs."""
    for level in args.levels:
        for mode in modes:
            for corner in args.corners:
                try:
                    run_session(level, mode, corner, args.out, args.constraints)
                    folder = session_dir(args.out, level, mode, corner)
                    if mode == "func":
                        check_period(level, mode, corner, folder)
                    yield level, mode, corner, folder, ""
                except CannotRun as error:
                    yield level, mode, corner, None, str(error)


def check_period(level, mode, corner, folder):
    """The period that the session gave clk, against the one asked for."""
    periods = [number(row[2]) for row in read_results(folder) if row[0] == "clock" and row[1] == "clk"]
    if len(periods) != 1 or periods[0] is None:
        raise CannotRun(f"the session reported no period of clk; see {folder}/session.log")
    if PERIOD is not None and abs(periods[0] - PERIOD) > 0.01:
        raise CannotRun(f"clk has a period of {periods[0]:g} ps in the session, not the {PERIOD:g} ps asked for")
    print(f"      {level} {mode} {corner}: clk period {periods[0]:g} ps")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        if text in self.failures:
            return
        self.failures.append(text)
        print(f"FAIL  {text}")

    def finish(self):
        if self.failures:
            print(f"{self.name}: FAIL ({len(self.failures)} failures)")
            return 1
        print(f"{self.name}: PASS")
        return 0


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


# FLAT TIMING
def flat(args):
    verdict = Verdict("flat timing")
    rows = []
    for level, mode, corner, folder, reason in sessions(args):
        if folder is None:
            verdict.fail(f"{level} {mode} {corner}: {reason}")
            rows.append([level, mode, corner, "-", "-", "-", "-"])
            continue
        found = {"setup": {}, "hold": {}}
        unannotated = None
        for row in read_results(folder):
            if row[0] in found:
                found[row[0]][row[1]] = row[2:]
            elif row[0] == "unannotated":
                unannotated = number(row[1])
        if unannotated is None or unannotated > 0:
            verdict.fail(f"{level} {mode} {corner}: {row_text(unannotated)} loaded nets without parasitics "
                         f"(see {folder}/annotation.rpt)")
        cells = [level, mode, corner]
        for kind in ("setup", "hold"):
            overall = found[kind].get("all")
            cells.append(slack_cell(verdict, level, mode, corner, kind, "overall", overall))
        for kind in ("setup", "hold"):
            boundary = {scope: value for scope, value in found[kind].items() if scope != "all"}
            if level != "clt_top":
                cells.append("no partitions")
                continue
            if not boundary:
                verdict.fail(f"{level} {mode} {corner}: no {kind} path through any partition boundary was reported")
                cells.append("-")
                continue
            for scope, value in boundary.items():
                if value[0] == "none":
                    verdict.fail(f"{level} {mode} {corner}: no {kind} path crosses {scope}")
            timed = [(float(value[0]), scope, value) for scope, value in boundary.items() if value[0] != "none"]
            if not timed:
                cells.append("-")
                continue
            slack, scope, value = min(timed)
            cells.append(slack_cell(verdict, level, mode, corner, kind, f"across {scope}", value))
        rows.append(cells)
    table(["level", "mode", "corner", "setup (ps)", "hold (ps)", "boundary setup (ps)", "boundary hold (ps)"], rows)
    return verdict.finish()


def row_text(value):
    return "unparsed count of" if value is None else f"{value:.0f}"


def slack_cell(verdict, level, mode, corner, kind, scope, value):
    if value is None or value[0] == "none":
        verdict.fail(f"{level} {mode} {corner}: no {kind} path {scope}")
        return "-"
    slack = number(value[0])
    if slack is None:
        verdict.fail(f"{level} {mode} {corner}: unparsed {kind} slack {value[0]!r}")
        return "-"
    path = f"{value[1]} to {value[2]}"
    if slack < 0:
        verdict.fail(f"{level} {mode} {corner}: {kind} {scope} {slack:+.1f} ps, {path}")
    else:
        print(f"      {level} {mode} {corner}: {kind} {scope} {slack:+.1f} ps, {path}")
    return f"{slack:+.1f}"


# CLOCKS
def view_insertion(level, corner, slew):
    """Mean of the min and max clock tree path of the level's timing view at its clock pin, at the given slew."""
    view = BUILD / level / f"{level}_{corner}.lib"
    if not view.exists():
        raise CannotRun(f"{view} missing")
    text = view.read_text()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    times = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(r"timing_type\s*:\s*" + kind + r"\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", text)
        if match is None or match.group(1) not in templates:
            raise CannotRun(f"{view} has no {kind} table")
        index = templates[match.group(1)]
        values = [float(value) for value in match.group(2).split(",")]
        times.append(interpolate(index, values, slew))
    return sum(times) / 2


def interpolate(index, values, x):
    if x <= index[0]:
        return values[0]
    for i in range(1, len(index)):
        if x <= index[i]:
            share = (x - index[i - 1]) / (index[i] - index[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    return values[-1]


def clocks(args):
    verdict = Verdict("clock report")
    rows = []
    for level, mode, corner, folder, reason in sessions(args, modes=("func",)):
        if folder is None:
            verdict.fail(f"{level} {corner}: {reason}")
            continue
        results = read_results(folder)
        partitions = [row[1] for row in results if row[0] == "partition_clock"]
        groups = {}
        for line in (folder / "registers.tsv").read_text().splitlines():
            clock, edge, pin, cell, early, late = line.split("\t")
            owner = next((name for name in partitions if pin.startswith(name + "/")), level)
            kind = "SRAM" if cell.startswith("fakeram") else "registers"
            if cell == MONITOR_MODULE or SPARE_FLOP.search(pin):
                continue
            midway = (float(early) + float(late)) / 2
            groups.setdefault((clock, owner, kind), []).append(midway)
        clocked = len({line.split("\t")[2] for line in (folder / "registers.tsv").read_text().splitlines()})
        counts = [number(row[1]) for row in results if row[0] == "registers"]
        if not counts or counts[0] is None:
            verdict.fail(f"{level} {corner}: no register count in the results")
            continue
        unclocked = counts[0] - clocked
        if unclocked > 0:
            verdict.fail(f"{level} {corner}: {unclocked:.0f} of {counts[0]:.0f} registers have no clock arrival")
        if not groups:
            continue
        for (clock, owner, kind), times in sorted(groups.items()):
            mean = sum(times) / len(times)
            rows.append([level, corner, clock, owner, kind, len(times), f"{min(times):.1f}", f"{mean:.1f}",
                         f"{max(times):.1f}", f"{max(times) - min(times):.1f}"])
        if level != "clt_top":
            continue

        # Between levels: each partition's registers against the top's own
        # registers that launch into it or capture from it.
        own = {}
        for line in (folder / "registers.tsv").read_text().splitlines():
            clock, edge, pin, cell, early, late = line.split("\t")
            if clock == "clk" and not any(pin.startswith(name + "/") for name in partitions) and not SPARE_FLOP.search(pin):
                own[pin.rsplit("/", 1)[0]] = (float(early) + float(late)) / 2
        facing = {}
        for row in results:
            if row[0] == "facing" and row[2] in own:
                facing.setdefault(row[1], []).append(own[row[2]])
        for row in results:
            if row[0] != "partition_clock":
                continue
            instance, early, late, slew = row[1], *map(number, (row[2:5] + ["", "", ""])[:3])
            registers = groups.get(("clk", instance, "registers"))
            if not registers or early is None or late is None or slew is None:
                verdict.fail(f"{level} {corner}: no clock arrival at {instance} or its registers")
                continue
            module = "clt_front" if "front" in instance else "clt_way"
            pin_arrival = (early + late) / 2
            flat_insertion = sum(registers) / len(registers) - pin_arrival
            try:
                from_view = f"{view_insertion(module, corner, slew):.1f}"
            except CannotRun as error:
                from_view = "-"
                verdict.fail(f"{level} {corner}: {error}")
            if not facing.get(instance):
                verdict.fail(f"{level} {corner}: no clk register of the top launches into {instance} or captures from it")
                continue
            neighbours = facing[instance]
            offset = sum(registers) / len(registers) - sum(neighbours) / len(neighbours)
            text = (f"{level} {corner}: {instance}/clk at {pin_arrival:.1f} ps, slew {slew:.1f} ps, own insertion "
                    f"{flat_insertion:.1f} ps flat and {from_view} ps by its view, its registers {offset:+.1f} ps "
                    f"from the {len(neighbours)} top registers that face it")
            if abs(offset) >= LEVEL_OFFSET_LIMIT:
                verdict.fail(text + f" (under {LEVEL_OFFSET_LIMIT:.0f} ps required)")
            else:
                print("      " + text)
    table(["level", "corner", "clock", "registers of", "kind", "count", "min (ps)", "mean (ps)", "max (ps)",
           "skew (ps)"], rows)
    return verdict.finish()


# MONITOR INTERFACE
def monitor(args):
    verdict = Verdict("monitor interface timing")
    rows = []
    args.levels = [level for level in args.levels if level == "clt_top"]
    for level, mode, corner, folder, reason in sessions(args):
        if folder is None:
            verdict.fail(f"{level} {mode} {corner}: {reason}")
            continue
        found = [row[1:] for row in read_results(folder) if row[0] == "monitor"]
        if len(found) != 34:
            verdict.fail(f"{level} {mode} {corner}: {len(found)} of 34 monitor checks reported")
        worst = {}
        for kind, pin, slack, *rest in found:
            name = pin.split("/")[-1]
            group = "capture" if name.startswith(("code", "done")) else "launch"
            where = f"{level} {mode} {corner}: {kind} at {pin}"
            if slack == "none":
                verdict.fail(f"{where}: no path")
                continue
            value = number(slack)
            endpoint, arc, constraint = (rest + ["", "", ""])[:3]
            if value is None:
                verdict.fail(f"{where}: unparsed slack {slack!r}")
                continue
            if value < 0:
                verdict.fail(f"{where}: {value:+.1f} ps to {endpoint}")
            if group == "launch":
                expected = MONITOR_SETUP if kind == "setup" else MONITOR_HOLD
                if number(constraint) is None or abs(abs(number(constraint)) - expected) > 1:
                    verdict.fail(f"{where}: library {kind} time {constraint or 'missing'}, not {expected:.0f} ps")
            else:
                delay = number(arc)
                if delay is None:
                    verdict.fail(f"{where}: the monitor's arc delay was not found in the path")
                elif kind == "setup" and delay < MONITOR_LATEST:
                    verdict.fail(f"{where}: latest change {delay:.1f} ps, earlier than {MONITOR_LATEST:.0f} ps")
                elif kind == "hold" and delay > MONITOR_EARLIEST + 0.5:
                    verdict.fail(f"{where}: earliest change {delay:.1f} ps, later than {MONITOR_EARLIEST:.0f} ps")
            key = (group, kind)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, pin, endpoint)
        for (group, kind), (value, pin, endpoint) in sorted(worst.items()):
            path = f"to {pin}" if group == "launch" else f"{pin} to {endpoint}"
            rows.append([mode, corner, group, kind, f"{value:+.1f}", path])
    table(["mode", "corner", "pins", "check", "worst slack (ps)", "path"], rows)
    return verdict.finish()


# CLOCK PATH SLEW
def clock_path_limits(constraints):
    """{level: [(limit, file, line)]} from every set_max_transition -clock_path in the constraints."""
    limits = {}
    for sdc in sorted(Path(constraints).rglob("*.sdc")):
        for number_, line in enumerate(sdc.read_text().splitlines(), 1):
            code = line.split("#")[0]
            if "set_max_transition" not in code or "-clock_path" not in code:
                continue
            values = [float(word) for word in code.split() if number(word) is not None]
            if len(values) != 1:
                raise CannotRun(f"{sdc}:{number_}: cannot read the limit of {code.strip()!r}")
            limits.setdefault(sdc.parent.name, []).append((values[0], f"{sdc}:{number_}"))
    return limits


def clock_slew(args):
    verdict = Verdict("clock path slew")
    try:
        limits = clock_path_limits(args.constraints)
    except CannotRun as error:
        verdict.fail(str(error))
        return verdict.finish()
    if not limits:
        print(f"N/A   no SDC under {args.constraints}/ sets set_max_transition -clock_path, "
              "so the clock tree has no slew limit of its own to measure against")
        print("clock path slew: N/A")
        return 0
    rows = []
    args.levels = [level for level in args.levels if level in limits or level == "clt_top"]
    for level, mode, corner, folder, reason in sessions(args):
        # At the top the partitions' own limits hold on their pins too.
        bounds = limits.get(level, []) + ([bound for name in PARTITION_MODULES for bound in limits.get(name, [])]
                                          if level == "clt_top" else [])
        if not bounds:
            continue
        limit, origin = min(bounds)
        if folder is None:
            verdict.fail(f"{level} {mode} {corner}: {reason}")
            continue
        pins = []
        for line in (folder / "clock_pins.tsv").read_text().splitlines():
            pin, slew = line.split("\t")
            pins.append((float(slew), pin))
        if not pins:
            verdict.fail(f"{level} {mode} {corner}: no clock tree pin was found")
            continue
        over = [(slew, pin) for slew, pin in pins if slew > limit]
        worst = max(pins)
        rows.append([level, mode, corner, len(pins), f"{worst[0]:.1f}", worst[1], f"{limit:g}", len(over)])
        for slew, pin in sorted(over, reverse=True)[:5]:
            verdict.fail(f"{level} {mode} {corner}: {pin} {slew:.1f} ps, over {limit:g} ps ({origin})")
        if len(over) > 5:
            verdict.fail(f"{level} {mode} {corner}: {len(over) - 5} more clock pins over {limit:g} ps")
    table(["level", "mode", "corner", "clock pins", "worst (ps)", "at", "limit (ps)", "over"], rows)
    return verdict.finish()


# PARTITION CLOCK PINS
def partition_clock_slew(args):
    """Slew at each partition's clock pin of the top at TT, against sign-off's clock-pin limit."""
    verdict = Verdict("partition clock pin slew")
    rows = []
    if args.corners != [PARTITION_CLOCK_SLEW_CORNER]:
        verdict.fail(f"the limit holds at {PARTITION_CLOCK_SLEW_CORNER}, and the check was asked for "
                     f"{', '.join(args.corners)}")
        return verdict.finish()
    args.levels = [level for level in args.levels if level == "clt_top"]
    if not args.levels:
        verdict.fail("only clt_top has partition clock pins, and it was not asked for")
        return verdict.finish()
    for level, mode, corner, folder, reason in sessions(args, modes=("func",)):
        if folder is None:
            verdict.fail(f"{level} {mode} {corner}: {reason}")
            continue
        found = [row for row in read_results(folder) if row[0] == "partition_clock"]
        expected = []
        for module in PARTITION_MODULES:
            try:
                expected += instances(layout_files(level, corner)[0], module)
            except CannotRun as error:
                verdict.fail(f"{level} {corner}: {error}")
        if sorted(row[1] for row in found) != sorted(expected):
            verdict.fail(f"{level} {corner}: clock pins read at {', '.join(row[1] for row in found) or 'no partition'}, "
                         f"while the netlist holds {', '.join(expected) or 'none'}")
        for row in found:
            instance = row[1]
            slew = number(row[4]) if len(row) > 4 else None
            if slew is None:
                verdict.fail(f"{level} {corner}: no slew at {instance}/clk")
                continue
            state = "over" if slew > PARTITION_CLOCK_SLEW_LIMIT else "within"
            rows.append([level, corner, f"{instance}/clk", f"{slew:.1f}", f"{PARTITION_CLOCK_SLEW_LIMIT:g}", state])
            if slew > PARTITION_CLOCK_SLEW_LIMIT:
                verdict.fail(f"{level} {corner}: {instance}/clk has {slew:.1f} ps of slew, over "
                             f"{PARTITION_CLOCK_SLEW_LIMIT:g} ps")
    table(["level", "corner", "pin", "slew (ps)", "limit (ps)", ""], rows)
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat", "clocks", "monitor", "clock-slew", "partition-clock-slew"])
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--out", default="build/checks/layout/timing")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="read a level's 6_final.v and 6_final.spef from FOLDER")
    parser.add_argument("--period", type=float, help="the functional clock's period in ps (CLK_PERIOD)")
    parser.add_argument("--run-suffix", default="", help="read the sign-off runs build/signoff/LEVEL+SUFFIX")
    args = parser.parse_args()
    global PERIOD, RUN_SUFFIX
    PERIOD, RUN_SUFFIX = args.period, args.run_suffix
    for entry in args.layout:
        level, _, folder = entry.partition("=")
        LAYOUT_FOLDERS[level] = folder
    check = {"flat": flat, "clocks": clocks, "monitor": monitor, "clock-slew": clock_slew,
             "partition-clock-slew": partition_clock_slew}[args.check]
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
