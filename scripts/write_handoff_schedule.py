#!/usr/bin/env python3
"""Skew schedule with its routed arrivals, for the hand-off"""

import argparse
import csv
import os
import sys
from pathlib import Path

from check_clock_tree import (CheckError, mean, read_arrivals, read_schedule, schedule_members, sink_name,
                              unscheduled_flops)
from write_skew_schedule import read_plan

NAME = "write_handoff_schedule"
CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--schedule", required=True, help="written skew schedule")
    parser.add_argument("--plan", required=True, help="skew plan that the schedule was written from")
    parser.add_argument("--arrivals", required=True, help="folder of the func arrival dumps at ss, tt and ff")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        schedule = read_schedule(args.schedule)
        print(f"{NAME}: {args.schedule}: {len(schedule)} entries")

        # Check that the schedule's ss column is the plan
        plan_pins, plan_groups = read_plan(args.plan)
        planned = dict(plan_pins)
        planned.update({patterns: offset for _, patterns, offset in plan_groups})
        reasons = plan_reasons(args.plan)
        stale = []
        for entry in schedule:
            offset = planned.get(entry["target"], 0.0 if entry["kind"] == "pin" else None)
            if offset is None or abs(offset - entry["offsets"]["ss"]) > 0.0005:
                stale.append(f"{entry['name']} {entry['offsets']['ss']:+.3f} ns")
        missing = sorted(set(planned) - {entry["target"] for entry in schedule})
        if stale or missing:
            raise CheckError(f"{args.schedule} was not written from {args.plan}: ss offsets off the plan "
                             f"({', '.join(stale[:4]) or 'none'}), plan rows missing ({', '.join(missing[:4]) or 'none'})")
        print(f"{NAME}: ss offsets as in {args.plan}")
        dumps = {}
        for corner in CORNERS:
            dump = read_arrivals(Path(args.arrivals) / f"arrivals_func_{corner}.txt")
            if dump["mode"] != "func" or dump["corner"] != corner:
                raise CheckError(f"dump of {corner} holds {dump['mode']} {dump['corner']}")
            dumps[corner] = dump
            print(f"{NAME}: {corner}: {len(dump['sinks'])} sinks, {dump['parasitics']}")
        databases = {dump["database"] for dump in dumps.values()}
        if len(databases) != 1:
            raise CheckError(f"dumps come from several databases: {sorted(databases)}")

        # Offsets count from the mean late arrival of the unscheduled flops of the entry's clock
        rows = []
        for entry in schedule:
            row = {"name": entry["name"], "pattern_or_pin": entry["target"], "reason": reasons.get(entry["target"], "")}
            for corner, dump in dumps.items():
                sinks = [sink for sink in dump["sinks"] if sink["kind"] != "gate"]
                members = schedule_members(entry, sinks)
                if not members:
                    raise CheckError(f"{entry['name']} matches no sink at {corner}")
                clocks = {sink["clock"] for sink in members}
                if len(clocks) != 1:
                    raise CheckError(f"{entry['name']} spans clocks {sorted(clocks)} at {corner}")
                clock = clocks.pop()
                reference = [sink["late"] for sink in unscheduled_flops(sinks, schedule) if sink["clock"] == clock]
                if not reference or any(sink["late"] is None for sink in members):
                    raise CheckError(f"{entry['name']}: no arrival to measure at {corner}")
                base = mean(reference)
                offsets = [sink["late"] - base for sink in members]
                plan = entry["offsets"][corner]
                worst = max(members, key=lambda sink: abs(sink["late"] - base - plan))
                row.update({
                    "clock": clock,
                    "sinks": len(members),
                    f"{corner}_reference_ns": f"{base:.3f}",
                    f"{corner}_planned_offset_ns": f"{plan:+.3f}",
                    f"{corner}_routed_offset_ns": f"{mean(offsets):+.3f}",
                    f"{corner}_routed_min_ns": f"{min(offsets):+.3f}",
                    f"{corner}_routed_max_ns": f"{max(offsets):+.3f}",
                    f"{corner}_planned_arrival_ns": f"{base + plan:.3f}",
                    f"{corner}_routed_arrival_ns": f"{mean([sink['late'] for sink in members]):.3f}",
                    f"{corner}_worst_sink": sink_name(worst),
                })
            rows.append(row)
            print(f"{NAME}: {entry['name']:<22} " + "  ".join(
                f"{corner} plan {row[f'{corner}_planned_offset_ns']} routed {row[f'{corner}_routed_offset_ns']}"
                for corner in CORNERS))
    except CheckError as error:
        print(f"FAIL {NAME}: {error}")
        return 1

    sources = {dump["parasitics"] for dump in dumps.values()}
    parasitics = ("parasitics estimated from placement at each corner" if sources == {"placement"}
                  else "parasitics extracted at each corner")
    columns = ["name", "pattern_or_pin", "clock", "sinks"]
    for corner in CORNERS:
        columns += [f"{corner}_{field}" for field in ("reference_ns", "planned_offset_ns", "routed_offset_ns",
                                                      "routed_min_ns", "routed_max_ns", "planned_arrival_ns",
                                                      "routed_arrival_ns", "worst_sink")]
    with open(args.out + ".partial", "w", newline="") as handle:
        handle.write(f"# Generated by scripts/write_handoff_schedule.py from {args.schedule} and the arrivals\n"
                     f"# of {databases.pop()}, func mode, late arrivals, {parasitics}\n"
                     f"# ({', '.join(CORNERS.values())}).\n"
                     "# Offsets count from reference_ns, the mean late arrival of the unscheduled flops of the\n"
                     "# entry's clock. A group's routed offset and arrival are its flops' mean; min and max\n"
                     "# are its extremes, and worst_sink is the pin furthest from the plan. The ss plan\n"
                     f"# and its reasons are those of {args.plan}; tt and ff are planned from the built tree.\n")
        writer = csv.DictWriter(handle, fieldnames=columns + ["reason"])
        writer.writeheader()
        writer.writerows(rows)
    os.replace(args.out + ".partial", args.out)
    print(f"{NAME}: wrote {args.out}, {len(rows)} entries at {len(CORNERS)} corners")
    return 0


def plan_reasons(path):
    """{pattern or pin: reason} of the skew plan"""
    body = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    return {" ".join(row["patterns"].split()): (row.get("reason") or "").strip() for row in csv.DictReader(body)}


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {NAME}: crashed: {error!r}")
        sys.exit(1)
