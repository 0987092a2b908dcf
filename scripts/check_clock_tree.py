#!/usr/bin/env python3
"""Clock insertion delay and skew check"""

import argparse
import csv
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6
OFFSET_LIMIT_NS = 2.0
SESSIONS_AT_ONCE = 3

CORNER_LIBS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib",
    "ff": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
MODE_SDC = {
    "func": "constraints/gdc_func.sdc",
    "shift": "constraints/gdc_shift.sdc",
}
SRAM_MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


class CheckError(Exception):
    """An input that the check cannot use"""


def progress(name, text):
    print(f"{name}: {text}", flush=True)


# OpenROAD sessions

def run_sessions(name, jobs, threads=4):
    """Run (label, script, env, log) jobs, SESSIONS_AT_ONCE at a time; return the labels that failed."""
    pending = list(jobs)
    running = []
    failed = []
    while pending or running:
        while pending and len(running) < SESSIONS_AT_ONCE:
            label, script, env, log = pending.pop(0)
            command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), str(script)]
            handle = open(log, "w")
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       env={**os.environ, **env})
            running.append((label, process, handle, log, time.time()))
            progress(name, f"started {label}, log {log}")
        time.sleep(2)
        for entry in list(running):
            label, process, handle, log, start = entry
            if process.poll() is None:
                continue
            handle.close()
            running.remove(entry)
            seconds = time.time() - start
            if process.returncode != 0:
                failed.append(label)
                progress(name, f"{label} failed with exit {process.returncode} after {seconds:.0f} s, see {log}")
            else:
                progress(name, f"finished {label} in {seconds:.0f} s")
    return failed


def corner_name(corner):
    """Full name of a corner, as in its Liberty file: ss_100C_1v60"""
    if corner not in CORNER_LIBS:
        raise CheckError(f"unknown corner '{corner}'")
    return CORNER_LIBS[corner][len("sky130_fd_sc_hd__"):-len(".lib")]


def corner_spef(spef, corner):
    """The SPEF of one corner: '{corner}' in the name stands for the corner's full name"""
    return spef.replace("{corner}", corner_name(corner)) if spef else spef


def default_spef(odb):
    """The SPEF written beside a database, if there is one"""
    spef = Path(odb).with_suffix(".spef")
    return str(spef) if spef.exists() else ""


def dump_arrivals(name, odb, spef, modes, corners, out_dir, pdk_root, views):
    """Dump clock arrivals, one OpenROAD session per mode and corner."""
    if not Path(odb).is_file():
        raise CheckError(f"no database {odb}")
    lib_dir = Path(pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    sram_libs = [Path(views) / f"{macro}_TT_1p8V_25C.lib" for macro in SRAM_MACROS]
    for library in sram_libs + [lib_dir / CORNER_LIBS[corner] for corner in corners]:
        if not library.is_file():
            raise CheckError(f"no Liberty file {library}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    platform_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd"
    # A dump newer than every input and naming the same database and
    # parasitics is kept, so that two checks on one database share dumps.
    inputs = [Path(odb), ROOT / "scripts/clock_arrivals.tcl"] + [ROOT / MODE_SDC[mode] for mode in modes]
    for corner in corners:
        if spef and not Path(corner_spef(spef, corner)).is_file():
            raise CheckError(f"no SPEF {corner_spef(spef, corner)}")
        if spef:
            # A SPEF older than the database was extracted from another layout
            if Path(corner_spef(spef, corner)).stat().st_mtime < Path(odb).stat().st_mtime:
                raise CheckError(f"SPEF {corner_spef(spef, corner)} is older than the database {odb}")
            inputs.append(Path(corner_spef(spef, corner)))
    newest = max(path.stat().st_mtime for path in inputs)
    jobs = []
    for mode in modes:
        for corner in corners:
            parasitics = f"spef {corner_spef(spef, corner)}" if spef else "placement"
            out = out_dir / f"arrivals_{mode}_{corner}.txt"
            if out.exists():
                try:
                    dump = read_arrivals(out)
                    fresh = (out.stat().st_mtime > newest and dump["database"] == str(odb)
                             and dump["parasitics"] == parasitics)
                except CheckError:
                    fresh = False
                if fresh:
                    progress(name, f"kept {out}, newer than its database and scripts")
                    continue
                out.unlink()
            libs = [lib_dir / CORNER_LIBS[corner]] + sram_libs
            env = {
                "ARRIVALS_ODB": str(odb),
                "ARRIVALS_SPEF": corner_spef(spef, corner),
                "ARRIVALS_SDC": str(ROOT / MODE_SDC[mode]),
                "ARRIVALS_MODE": mode,
                "ARRIVALS_CORNER": corner,
                "ARRIVALS_LIBS": " ".join(str(library) for library in libs),
                "ARRIVALS_OUT": str(out),
                "PLATFORM_DIR": str(platform_dir),
            }
            jobs.append((f"{mode} {corner}", ROOT / "scripts/clock_arrivals.tcl", env,
                         out_dir / f"arrivals_{mode}_{corner}.log"))
    failed = run_sessions(name, jobs)
    if failed:
        raise CheckError(f"arrival dump failed for {', '.join(failed)}")


# Arrival dumps

SINK_LINE = re.compile(r"^sink (\S+) (\S+) (flop|latch|macro|gate) (\S+) (\S+) (\S+) (\S+)$")
HEADER_LINE = re.compile(r"^(mode|corner|database|parasitics|flop_instances|macro_instances) (.+)$")


def read_arrivals(path):
    """Parse one dump; every line must parse and the sink count must match its end line."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no arrival dump {path}")
    dump = {"sinks": []}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if ended:
            raise CheckError(f"{path}:{number}: line after the end line")
        match = SINK_LINE.match(line)
        if match:
            instance, pin, kind, master, clock, late, early = match.groups()
            try:
                late = float(late) if late != "-" else None
                early = float(early) if early != "-" else None
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed arrival: {line}")
            dump["sinks"].append({"instance": instance, "pin": pin, "kind": kind, "master": master,
                                  "clock": clock, "late": late, "early": early})
            continue
        match = HEADER_LINE.match(line)
        if match:
            dump[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^end (\d+)$", line)
        if match:
            if int(match.group(1)) != len(dump["sinks"]):
                raise CheckError(f"{path}: end line counts {match.group(1)} sinks, file has {len(dump['sinks'])}")
            ended = True
            continue
        raise CheckError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise CheckError(f"{path}: no end line, the dump is incomplete")
    for key in ("mode", "corner", "database", "parasitics", "flop_instances", "macro_instances"):
        if key not in dump:
            raise CheckError(f"{path}: no {key} line")
    for key in ("flop_instances", "macro_instances"):
        if not dump[key].isdigit():
            raise CheckError(f"{path}: unparsed {key} {dump[key]}")
        dump[key] = int(dump[key])
    return dump


def load_arrivals(name, arrivals_dir, modes, corners, odb=None):
    """Read the dump of each mode and corner, and hold each to its own mode, corner and database."""
    dumps = {}
    for mode in modes:
        for corner in corners:
            path = Path(arrivals_dir) / f"arrivals_{mode}_{corner}.txt"
            dump = read_arrivals(path)
            if dump["mode"] != mode or dump["corner"] != corner:
                raise CheckError(f"{path} holds mode {dump['mode']} corner {dump['corner']}, not {mode} {corner}")
            if odb is not None and dump["database"] != str(odb):
                raise CheckError(f"{path} was dumped from {dump['database']}, not {odb}")
            dumps[mode, corner] = dump
    # A SPEF for each corner counts as one source, named with '{corner}'
    sources = sorted({(dump["database"], dump["parasitics"].replace(corner_name(dump["corner"]), "{corner}"))
                      for dump in dumps.values()})
    if len(sources) != 1:
        raise CheckError(f"dumps come from different databases or parasitics: {sources}")
    database, parasitics = sources[0]
    if parasitics == "placement":
        parasitics_text = "estimated from placement (no SPEF)"
    elif parasitics.startswith("spef "):
        parasitics_text = f"extracted, read from {parasitics[5:]}"
    else:
        raise CheckError(f"unknown parasitics source '{parasitics}'")
    progress(name, f"database {database}, parasitics {parasitics_text}")
    return dumps


def check_sinks(dump):
    """Problems that make a dump's arrivals unusable"""
    problems = []
    where = f"{dump['mode']} {dump['corner']}"
    sinks = [sink for sink in dump["sinks"] if sink["kind"] != "gate"]
    unclocked = [sink for sink in sinks if sink["clock"] == "-"]
    if unclocked:
        problems.append(f"{where}: {len(unclocked)} sinks reached by no clock, first {sink_name(unclocked[0])}")
    shared = [sink for sink in sinks if "," in sink["clock"]]
    if shared:
        problems.append(f"{where}: {len(shared)} sinks reached by several clocks, first {sink_name(shared[0])}")
    untimed = [sink for sink in sinks if sink["late"] is None or sink["early"] is None]
    if untimed:
        problems.append(f"{where}: {len(untimed)} sinks without an arrival, first {sink_name(untimed[0])}")
    flops = sum(1 for sink in sinks if sink["kind"] == "flop")
    if flops != dump["flop_instances"]:
        problems.append(f"{where}: {flops} flop clock pins dumped for {dump['flop_instances']} flop instances")
    macros = sum(1 for sink in sinks if sink["kind"] == "macro")
    if dump["macro_instances"] != 6 or macros != 12:
        problems.append(f"{where}: {dump['macro_instances']} macros and {macros} macro clock pins, not 6 and 12")
    return problems


def sink_name(sink):
    return f"{sink['instance']}/{sink['pin']}"


# Skew schedule

def glob_regex(pattern):
    """A pattern in which * is the only wildcard; brackets in names stay literal."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def read_schedule(path):
    """Rows of the written schedule: name, kind (pin or group), matchers, offsets by corner."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no skew schedule {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by"):
        raise CheckError(f"{path}: no generator header line")
    body = [line for line in lines if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(body))
    if not rows or rows[0] != ["name", "pattern_or_pin", "ss_ns", "tt_ns", "ff_ns"]:
        raise CheckError(f"{path}: column header is not name,pattern_or_pin,ss_ns,tt_ns,ff_ns")
    schedule = []
    for row in rows[1:]:
        if len(row) != 5:
            raise CheckError(f"{path}: unparsed row {row}")
        name, target = row[0].strip(), row[1].strip()
        try:
            offsets = {corner: float(value) for corner, value in zip(("ss", "tt", "ff"), row[2:])}
        except ValueError:
            raise CheckError(f"{path}: unparsed offset in row {row}")
        if not name or not target:
            raise CheckError(f"{path}: empty name or pattern in row {row}")
        if any(entry["name"] == name for entry in schedule):
            raise CheckError(f"{path}: row {name} appears twice")
        kind = "group" if "*" in target else "pin"
        schedule.append({"name": name, "kind": kind, "target": target,
                         "matchers": [glob_regex(pattern) for pattern in target.split()],
                         "offsets": offsets})
    if not schedule:
        raise CheckError(f"{path}: no rows")
    return schedule


def schedule_members(entry, sinks):
    """Sinks that a schedule row covers: the named pin, or every flop of the group."""
    if entry["kind"] == "pin":
        return [sink for sink in sinks if sink_name(sink) == entry["target"]]
    return [sink for sink in sinks if sink["kind"] == "flop"
            and any(matcher.match(sink["instance"]) for matcher in entry["matchers"])]


def unscheduled_flops(sinks, schedule):
    groups = [entry for entry in schedule if entry["kind"] == "group"]
    scheduled = set()
    for entry in groups:
        scheduled.update(sink_name(sink) for sink in schedule_members(entry, sinks))
    return [sink for sink in sinks if sink["kind"] == "flop" and sink_name(sink) not in scheduled]


def mean(values):
    return sum(values) / len(values)


# Insertion delay and skew

def measure(dump, schedule):
    """Per clock: sink count, insertion delay, unscheduled flop spread, with the sinks that set them."""
    sinks = [sink for sink in dump["sinks"] if sink["kind"] != "gate"]
    results = []
    for clock in sorted({sink["clock"] for sink in sinks}):
        clocked = [sink for sink in sinks if sink["clock"] == clock]
        latest = max(clocked, key=lambda sink: sink["late"])
        flops = unscheduled_flops(clocked, schedule)
        result = {"clock": clock, "sinks": len(clocked), "insertion": latest["late"], "latest": latest,
                  "flops": len(flops)}
        if flops:
            early = min(flops, key=lambda sink: sink["late"])
            late = max(flops, key=lambda sink: sink["late"])
            result.update(low=early["late"], high=late["late"], skew=late["late"] - early["late"],
                          average=mean([sink["late"] for sink in flops]), early_flop=early, late_flop=late)
        results.append(result)
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="folder of the arrival dumps")
    parser.add_argument("--run", action="store_true", help="dump the arrivals from --odb first")
    parser.add_argument("--odb", help="routed database; dumps must come from it")
    parser.add_argument("--spef", help="SPEF file, or 'none' to estimate from placement")
    parser.add_argument("--schedule", default=str(ROOT / "constraints/skew_schedule.csv"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--views", default=str(ROOT / "build/gdc/views"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()
    name = "check_clock_tree"

    try:
        if args.run:
            if not args.odb:
                raise CheckError("--run needs --odb")
            spef = default_spef(args.odb) if args.spef is None else ("" if args.spef == "none" else args.spef)
            dump_arrivals(name, args.odb, spef, args.modes, args.corners, args.arrivals, args.pdk_root, args.views)
        dumps = load_arrivals(name, args.arrivals, args.modes, args.corners, args.odb)
        # Without a schedule the figures still print, over every flop, and the check fails
        misses = []
        try:
            schedule = read_schedule(args.schedule)
            progress(name, f"skew schedule {args.schedule}: {len(schedule)} rows, "
                           f"{sum(entry['kind'] == 'group' for entry in schedule)} register groups left out of skew")
        except CheckError as error:
            schedule = []
            misses.append(f"{error}; skew is taken over every flop")
        print(f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'insertion_ns':>12} "
              f"{'flops':>6} {'mean_ns':>7} {'min_ns':>7} {'max_ns':>7} {'skew_ns':>7}")
        for (mode, corner), dump in dumps.items():
            problems = check_sinks(dump)
            misses.extend(problems)
            if problems:
                continue
            for result in measure(dump, schedule):
                clock = result["clock"]
                if not result["flops"]:
                    misses.append(f"{mode} {corner} {clock}: no unscheduled flops")
                    print(f"{mode:<6} {corner:<6} {clock:<9} {result['sinks']:>6} {result['insertion']:>12.3f} "
                          f"{0:>6} {'-':>7} {'-':>7} {'-':>7} {'-':>7}")
                    continue
                print(f"{mode:<6} {corner:<6} {clock:<9} {result['sinks']:>6} {result['insertion']:>12.3f} "
                      f"{result['flops']:>6} {result['average']:>7.3f} {result['low']:>7.3f} {result['high']:>7.3f} {result['skew']:>7.3f}")
                if result["insertion"] > INSERTION_LIMIT_NS:
                    misses.append(f"{mode} {corner} {clock}: insertion delay {result['insertion']:.3f} ns "
                                  f"at {sink_name(result['latest'])}, over {INSERTION_LIMIT_NS} ns")
                if result["skew"] > SKEW_LIMIT_NS:
                    misses.append(f"{mode} {corner} {clock}: skew {result['skew']:.3f} ns between "
                                  f"{sink_name(result['early_flop'])} and {sink_name(result['late_flop'])}, "
                                  f"over {SKEW_LIMIT_NS} ns")
        print("Insertion delay is the latest late (max) rise arrival over every sink of the clock: flops, "
              "latches and SRAM clock pins. Skew is the spread of late arrivals over the flops outside the "
              "schedule's register groups. Arrivals include the mode's OCV derates.")
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        return 1

    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL {name}: {len(misses)} misses (insertion limit {INSERTION_LIMIT_NS} ns, skew limit {SKEW_LIMIT_NS} ns)")
        return 1
    print(f"PASS {name}: insertion delay at most {INSERTION_LIMIT_NS} ns and unscheduled flop skew at most "
          f"{SKEW_LIMIT_NS} ns for every clock in modes {' '.join(args.modes)} at corners {' '.join(args.corners)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_clock_tree: crashed: {error!r}")
        sys.exit(1)
