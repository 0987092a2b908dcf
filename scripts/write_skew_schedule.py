#!/usr/bin/env python3
"""Skew schedule from the skew plan and the built clock tree"""

import argparse
import csv
import io
import os
import sys
from pathlib import Path

from check_clock_tree import (OFFSET_LIMIT_NS, ROOT, CheckError, dump_arrivals, glob_regex, load_arrivals,
                              mean, progress, sink_name)

CORNERS = ["ss", "tt", "ff"]
NAME = "write_skew_schedule"
PLAN_DEFAULT = ROOT / "constraints/skew_plan.csv"
PLAN_TOLERANCE_NS = 0.1

# SRAM clock pins
# Every macro clock pin has a row; a plan row for a pin sets its ss offset.
SRAM_PINS = [(f"{macro}_{port}", f"u_{macro}/u_macro/{port}")
             for macro in ("hist0", "hist1", "hist2", "hist3", "taps", "kstate") for port in ("clk0", "clk1")]

# Loop register groups when there is no plan
# Synthesis names a register after the port it drives, so the history
# bank's read data and sum registers appear as eng_rd_data and p0_din.
DEFAULT_GROUPS = []
for lane in range(4):
    DEFAULT_GROUPS.append((f"eq{lane}_taps", f"g_lane[{lane}].u_eq/taps_q[*]*", -0.5))
    DEFAULT_GROUPS.append((f"hist{lane}_read_sum",
                           f"g_lane[{lane}].u_hist/eng_rd_data[*]* g_lane[{lane}].u_hist/p0_din[*]*", 0.4))


def read_plan(path):
    """Planned ss offsets: pins by pin name, groups as (name, patterns, offset)"""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no skew plan {path}")
    body = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(body))
    if not rows or [field.strip() for field in rows[0][:3]] != ["name", "patterns", "ss_ns"]:
        raise CheckError(f"{path}: column header is not name,patterns,ss_ns,reason")
    pins = {}
    groups = []
    for row in rows[1:]:
        if len(row) < 3:
            raise CheckError(f"{path}: unparsed row {row}")
        name, patterns = row[0].strip(), row[1].split()
        try:
            offset = float(row[2])
        except ValueError:
            raise CheckError(f"{path}: unparsed offset in row {row}")
        if not name or not patterns:
            raise CheckError(f"{path}: empty name or pattern in row {row}")
        pin_patterns = [pattern for pattern in patterns if "*" not in pattern]
        if pin_patterns and len(pin_patterns) != len(patterns):
            raise CheckError(f"{path}: row {name} mixes pins and register patterns")
        for pin in pin_patterns:
            pins[pin] = offset
        if not pin_patterns:
            groups.append((name, " ".join(patterns), offset))
    return pins, groups


def offsets(dumps, groups):
    """Built offset of every pin and group from the mean of the unscheduled flops of its clock, per corner"""
    groups = [(name, patterns) for name, patterns, _ in groups]
    rows = []
    misses = []
    for corner in CORNERS:
        sinks = [sink for sink in dumps["func", corner]["sinks"] if sink["kind"] != "gate"]
        members = {}
        for name, patterns in groups:
            matchers = [glob_regex(pattern) for pattern in patterns.split()]
            found = [sink for sink in sinks if sink["kind"] == "flop"
                     and any(matcher.match(sink["instance"]) for matcher in matchers)]
            if not found:
                misses.append(f"{corner}: group {name} ({patterns}) matches no flop")
                continue
            clocks = {sink["clock"] for sink in found}
            if len(clocks) != 1:
                raise CheckError(f"{corner}: group {name} spans clocks {sorted(clocks)}")
            members[name] = found
        for name, pin in SRAM_PINS:
            found = [sink for sink in sinks if sink_name(sink) == pin]
            if len(found) != 1:
                raise CheckError(f"{corner}: no clock pin {pin}")
            members[name] = found
        groups_found = [(name, patterns) for name, patterns in groups if name in members]
        scheduled = {sink_name(sink) for name, _ in groups_found for sink in members[name]}
        reference = {}
        for clock in {sink["clock"] for found in members.values() for sink in found}:
            flops = [sink["late"] for sink in sinks if sink["kind"] == "flop" and sink["clock"] == clock
                     and sink_name(sink) not in scheduled]
            if not flops:
                raise CheckError(f"{corner}: no unscheduled flops on {clock}")
            reference[clock] = mean(flops)
            progress(NAME, f"{corner}: mean late arrival of {len(flops)} unscheduled {clock} flops "
                           f"{reference[clock]:.3f} ns")
        for name, target in SRAM_PINS + groups_found:
            found = members[name]
            if any(sink["late"] is None for sink in found):
                raise CheckError(f"{corner}: {name} has a sink without an arrival")
            offset = mean([sink["late"] for sink in found]) - reference[found[0]["clock"]]
            rows.append((corner, name, target, offset, len(found)))
            if abs(offset) > OFFSET_LIMIT_NS:
                misses.append(f"{name} offset {offset:+.3f} ns at {corner}, beyond {OFFSET_LIMIT_NS} ns")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="folder of the arrival dumps")
    parser.add_argument("--run", action="store_true", help="dump the arrivals from --odb first")
    parser.add_argument("--odb", help="post-CTS database; dumps must come from it")
    parser.add_argument("--plan", default=os.environ.get("GDC_SKEW_PLAN") or str(PLAN_DEFAULT),
                        help="planned ss offsets (name,patterns,ss_ns,reason)")
    parser.add_argument("--out", default=str(ROOT / "constraints/skew_schedule.csv"))
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", ""))
    parser.add_argument("--views", default=str(ROOT / "build/gdc/views"))
    args = parser.parse_args()

    try:
        if args.run:
            if not args.odb:
                raise CheckError("--run needs --odb")
            # One corner a session: with several loaded, arrivals mix corners
            dump_arrivals(NAME, args.odb, "", ["func"], CORNERS, args.arrivals, args.pdk_root, args.views)
        dumps = load_arrivals(NAME, args.arrivals, ["func"], CORNERS, args.odb)
        if Path(args.plan).is_file():
            plan_pins, groups = read_plan(args.plan)
            plan_text = relative(args.plan)
            progress(NAME, f"skew plan {args.plan}: {len(plan_pins)} pins, {len(groups)} register groups")
        else:
            plan_pins = {"u_hist0/u_macro/clk1": -0.8, "u_hist1/u_macro/clk1": -0.8, "u_hist2/u_macro/clk1": -0.8,
                         "u_hist3/u_macro/clk1": -0.8, "u_taps/u_macro/clk0": -0.8, "u_kstate/u_macro/clk0": -0.8}
            groups = DEFAULT_GROUPS
            plan_text = "the plan's clock skew schedule (no plan file)"
            progress(NAME, f"no skew plan {args.plan}; using the default groups and offsets")
        unknown = sorted(set(plan_pins) - {pin for _, pin in SRAM_PINS})
        if unknown:
            raise CheckError(f"plan names clock pins that are not SRAM clock pins: {unknown}")
        rows, misses = offsets(dumps, groups)
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        return 1

    # Table
    # ss holds the planned offset; tt and ff hold the built tree's.
    planned = {name: plan_pins.get(pin, 0.0) for name, pin in SRAM_PINS}
    planned.update({name: offset for name, _, offset in groups})
    table = {}
    for corner, name, target, offset, count in rows:
        table.setdefault(name, {"target": target, "count": count})[corner] = offset
    notes = []
    print(f"{'name':<22} {'sinks':>5} {'plan_ss':>7} {'ss_ns':>7} {'tt_ns':>7} {'ff_ns':>7}  (func mode, built)")
    for name, entry in table.items():
        print(f"{name:<22} {entry['count']:>5} {planned[name]:>+7.3f} {entry['ss']:>+7.3f} {entry['tt']:>+7.3f} "
              f"{entry['ff']:>+7.3f}")
        if abs(entry["ss"] - planned[name]) > PLAN_TOLERANCE_NS:
            notes.append(f"{name} built {entry['ss']:+.3f} ns at ss against {planned[name]:+.3f} ns planned")
    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"miss: {miss}")
    if misses:
        print(f"FAIL {NAME}: {len(misses)} offsets beyond {OFFSET_LIMIT_NS} ns; {args.out} not written")
        return 1

    # Schedule file
    text = io.StringIO()
    text.write(f"# Generated by scripts/write_skew_schedule.py from {plan_text} and "
               f"{relative(dumps['func', 'ss']['database'])}; do not edit.\n")
    text.write("# Offset of each clock pin or register group from the mean clock arrival of the unscheduled "
               "flops of its clock, func mode, late arrivals: ss as planned, tt and ff as built and timed "
               "one corner a session with parasitics estimated from placement.\n")
    text.write("# A group is the mean over its flops. In a pattern, * is the only wildcard; "
               "patterns are separated by spaces.\n")
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(["name", "pattern_or_pin", "ss_ns", "tt_ns", "ff_ns"])
    for name, entry in table.items():
        writer.writerow([name, entry["target"], f"{planned[name]:.3f}", f"{entry['tt']:.3f}", f"{entry['ff']:.3f}"])
    Path(args.out).write_text(text.getvalue())
    print(f"PASS {NAME}: {len(table)} rows written to {args.out}, every built offset within {OFFSET_LIMIT_NS} ns; "
          f"{len(notes)} rows more than {PLAN_TOLERANCE_NS} ns off the plan at ss")
    return 0


def relative(path):
    """A path from the repository's root where it lies inside it"""
    path = Path(os.path.abspath(path))
    for base in (ROOT, ROOT.resolve()):
        try:
            return str(path.relative_to(base))
        except ValueError:
            pass
    return path.name


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {NAME}: crashed: {error!r}")
        sys.exit(1)
