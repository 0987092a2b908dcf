#!/usr/bin/env python3
"""Checks of the hand-off views, one view at a time"""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODE_CLOCKS = {"func": ["clk_core", "hclk"], "shift": ["tclk"]}
SRAM_COUNTS = {"sky130_sram_2kbyte_1rw1r_32x512_8": 5, "sky130_sram_1kbyte_1rw1r_32x256_8": 1}


class ViewError(Exception):
    """A view that fails its check"""


def progress(check, text):
    print(f"{check}: {text}", flush=True)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ViewError(f"no file {path}")
    if path.stat().st_size == 0:
        raise ViewError(f"{path} is empty")
    return path.read_text()


def netlist_ports(path):
    """{bit name: direction} of the top module, from the module's declarations"""
    with open(path) as handle:
        header = []
        for line in handle:
            header.append(line)
            if re.match(r"\s*(wire|sky130_|endmodule)", line):
                break
    text = "".join(header)
    if not re.match(r"\s*module gdc\s*\(", text):
        raise ViewError(f"{path} does not start with module gdc")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                 text, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: no port declarations in the module header")
    return ports


# LEF

def check_lef(args):
    text = read_text(args.lef)
    ports = netlist_ports(args.netlist)
    signals = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
    progress("check_lef", f"{args.lef} against the {len(signals)} signal ports of {args.netlist}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not re.search(r"^MACRO gdc$", text, re.M) or not re.search(r"^\s*CLASS BLOCK\s*;", text, re.M) or not size:
        raise ViewError("no MACRO gdc of CLASS BLOCK with a SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None,
                                "use": use.group(1) if use else None, "rects": rects(body)}
    misses = []
    for name, direction in signals.items():
        pin = pins.get(name)
        if pin is None:
            misses.append(f"port {name} has no PIN")
            continue
        if pin["direction"] != direction.upper():
            misses.append(f"PIN {name} is {pin['direction']}, the port is {direction}")
        if not pin["rects"]:
            misses.append(f"PIN {name} has no shape")
        for layer, x0, y0, x1, y1 in pin["rects"]:
            if layer not in SIGNAL_LAYERS:
                misses.append(f"PIN {name} is on {layer}, not met1 to met4")
            if not on_edge((x0, y0, x1, y1), width, height):
                misses.append(f"PIN {name} at ({x0}, {y0}) is not on the die edge")
    extra = sorted(set(pins) - set(signals) - set(SUPPLIES))
    if extra:
        misses.append(f"PINs that are no port: {', '.join(extra[:5])}")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            misses.append(f"no PIN {name}")
            continue
        if pin["use"] != use:
            misses.append(f"PIN {name} has USE {pin['use']}, not {use}")
        edge = [rect for rect in pin["rects"] if rect[0] == SUPPLY_LAYER and on_edge(rect[1:], width, height)]
        if len(edge) != len(pin["rects"]) or len(edge) < 2:
            misses.append(f"PIN {name}: {len(edge)} of {len(pin['rects'])} shapes are {SUPPLY_LAYER} strap ends "
                          "on the die edge")
        progress("check_lef", f"{name}: {len(edge)} {SUPPLY_LAYER} strap ends on the die edge")
    obs = re.search(r"^  OBS\n(.*?)^  END$", text, re.M | re.S)
    if not obs:
        misses.append("no OBS section")
    else:
        blocked = rects(obs.group(1))
        for layer in sorted(SIGNAL_LAYERS):
            area = sum((x1 - x0) * (y1 - y0) for name, x0, y0, x1, y1 in blocked if name == layer)
            if area < 0.95 * width * height:
                misses.append(f"OBS on {layer} covers {area / (width * height):.0%} of the block")
        supply_shapes = [rect[1:] for name in SUPPLIES if name in pins for rect in pins[name]["rects"]]
        for name, *box in blocked:
            if name == SUPPLY_LAYER and any(overlap(box, shape) for shape in supply_shapes):
                misses.append(f"OBS on {SUPPLY_LAYER} at {box} covers a supply pin")
                break
    if misses:
        raise ViewError(f"{len(misses)} faults: " + "; ".join(misses[:8]))
    return (f"{len(signals)} signal pins on met1 to met4 at the die edge, VDD and VSS on {SUPPLY_LAYER} strap ends, "
            f"OBS on met1 to met4")


def rects(body):
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *[float(value) for value in words[1:5]]))
    return found


def on_edge(box, width, height):
    x0, y0, x1, y1 = box
    return x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# Liberty

def liberty_pins(text):
    """{bit name: (direction, body)} of the cell's pins"""
    widths = {name: (int(first), int(last)) for name, first, last in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\) \{\n\s*direction : (\w+);', text, re.M):
        pins[match.group(1)] = (match.group(2), match.start())
    return widths, pins


def check_liberty(args):
    text = read_text(args.liberty)
    ports = netlist_ports(args.netlist)
    signals = {name: direction for name, direction in ports.items() if name not in SUPPLIES}
    progress("check_liberty", f"{args.liberty}, {args.mode} mode, against {len(signals)} ports of {args.netlist}")
    misses = []
    if not re.search(r'^\s*cell \("gdc"\) \{', text, re.M):
        raise ViewError("no cell gdc")
    if "typical" not in text.split("library (")[0]:
        misses.append("no header comment on the SRAMs' typical Liberty")
    if re.search(r"^\s*area : [0-9.]+\s*$", text, re.M):
        misses.append("area attribute without a semicolon")
    _, pins = liberty_pins(text)
    for name, direction in signals.items():
        if name not in pins:
            misses.append(f"port {name} has no pin")
        elif pins[name][0] != direction:
            misses.append(f"pin {name} is {pins[name][0]}, the port is {direction}")
    related = re.findall(r'related_pin : "(\w+)";\s*timing_type : (\w+);', text)
    for clock in MODE_CLOCKS[args.mode]:
        if not re.search(r'pin\("' + clock + r'"\) \{\s*direction : input;\s*clock : true;', text):
            misses.append(f"{clock} is not a clock pin")
        checks = sum(1 for pin, kind in related if pin == clock and kind in ("setup_rising", "hold_rising"))
        outputs = sum(1 for pin, kind in related if pin == clock and kind == "rising_edge")
        progress("check_liberty", f"{clock}: {checks} setup and hold arcs, {outputs} clock-to-output arcs")
        if not checks or not outputs:
            misses.append(f"{clock} has {checks} check arcs and {outputs} clock-to-output arcs")
    bodies = re.split(r'^\s*(?=pin\(")', text, flags=re.M)
    for body in bodies:
        match = re.match(r'pin\("([^"]+)"\) \{\s*direction : output;', body)
        if match and "related_pin" not in body.split("\n    pin(")[0]:
            misses.append(f"output {match.group(1)} has no arc")
    if misses:
        raise ViewError(f"{len(misses)} faults: " + "; ".join(misses[:8]))
    return f"{len(signals)} ports, clocks {', '.join(MODE_CLOCKS[args.mode])} with arcs, every output timed"


# Netlist and parasitics

def check_netlist(args):
    ports = netlist_ports(args.netlist)
    progress("check_netlist", f"{args.netlist}: {len(ports)} ports")
    misses = [f"no inout {name}" for name in SUPPLIES if ports.get(name) != "inout"]
    counts = {"VPWR(VDD)": 0, "VGND(VSS)": 0, "vccd1(VDD)": 0, "vssd1(VSS)": 0}
    srams = {name: 0 for name in SRAM_COUNTS}
    ended = False
    with open(args.netlist) as handle:
        for line in handle:
            for key in counts:
                if "." + key in line:
                    counts[key] += 1
            words = line.split()
            if words and words[0] in srams:
                srams[words[0]] += 1
            if line.startswith("endmodule"):
                ended = True
    progress("check_netlist", ", ".join(f"{count} .{key}" for key, count in counts.items()))
    if not ended:
        misses.append("no endmodule")
    if counts["VPWR(VDD)"] == 0 or counts["VPWR(VDD)"] != counts["VGND(VSS)"]:
        misses.append(f"{counts['VPWR(VDD)']} cells on VDD, {counts['VGND(VSS)']} on VSS")
    for name, count in SRAM_COUNTS.items():
        if srams[name] != count:
            misses.append(f"{srams[name]} instances of {name}, not {count}")
    if counts["vccd1(VDD)"] != sum(SRAM_COUNTS.values()) or counts["vssd1(VSS)"] != sum(SRAM_COUNTS.values()):
        misses.append(f"SRAM supplies: {counts['vccd1(VDD)']} vccd1 and {counts['vssd1(VSS)']} vssd1 connections")
    if misses:
        raise ViewError("; ".join(misses))
    return f"{counts['VPWR(VDD)']} cells and {sum(srams.values())} SRAMs connected to VDD and VSS"


def check_spef(args):
    totals = []
    for path in args.spef:
        nets = 0
        capacitance = 0.0
        design = None
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    nets += 1
                    capacitance += float(line.split()[2])
                elif line.startswith("*DESIGN "):
                    design = line.split()[1].strip('"')
        if design != "gdc" or nets == 0:
            raise ViewError(f"{path}: design {design}, {nets} nets")
        progress("check_spef", f"{path}: {nets} nets, {capacitance:.1f} pF in all")
        totals.append((path, nets, capacitance))
    if len({nets for _, nets, _ in totals}) != 1:
        raise ViewError("the corners annotate different net counts")
    order = [capacitance for _, _, capacitance in totals]
    if order != sorted(order, reverse=True) or len(set(order)) != len(order):
        raise ViewError("capacitance does not fall from the first corner to the last (max, nom, min rules)")
    return f"{totals[0][1]} nets at each corner, capacitance falling from max to min rules"


# Skew schedule

def check_schedule(args):
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from check_clock_tree import CheckError, read_schedule
    try:
        schedule = read_schedule(args.schedule)
    except CheckError as error:
        raise ViewError(str(error))
    lines = read_text(args.csv).splitlines()
    if not lines[0].startswith("# Generated by"):
        raise ViewError(f"{args.csv}: no generator header line")
    rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    progress("check_schedule", f"{args.csv}: {len(rows)} rows against the {len(schedule)} entries of {args.schedule}")
    by_name = {row["name"]: row for row in rows}
    misses = []
    for entry in schedule:
        row = by_name.get(entry["name"])
        if row is None:
            misses.append(f"{entry['name']} has no row")
            continue
        if row["pattern_or_pin"] != entry["target"]:
            misses.append(f"{entry['name']} covers '{row['pattern_or_pin']}', the schedule '{entry['target']}'")
        if not row["sinks"].isdigit() or int(row["sinks"]) < 1:
            misses.append(f"{entry['name']} has {row['sinks']} sinks")
        for corner in ("ss", "tt", "ff"):
            try:
                reference, planned, routed, planned_arrival, routed_arrival = (
                    float(row[f"{corner}_{field}"]) for field in
                    ("reference_ns", "planned_offset_ns", "routed_offset_ns", "planned_arrival_ns",
                     "routed_arrival_ns"))
            except (KeyError, TypeError, ValueError):
                misses.append(f"{entry['name']}: no figures at {corner}")
                continue
            if abs(planned - entry["offsets"][corner]) > 0.0005:
                misses.append(f"{entry['name']}: planned {planned:+.3f} ns at {corner}, the schedule "
                              f"{entry['offsets'][corner]:+.3f} ns")
            if abs(reference + planned - planned_arrival) > 0.002 or abs(reference + routed - routed_arrival) > 0.002:
                misses.append(f"{entry['name']}: arrivals at {corner} do not add up to reference and offset")
    extra = sorted(set(by_name) - {entry["name"] for entry in schedule})
    if extra:
        misses.append(f"rows that are no schedule entry: {', '.join(extra)}")
    if misses:
        raise ViewError(f"{len(misses)} faults: " + "; ".join(misses[:8]))
    return f"{len(schedule)} entries, planned and routed arrivals at ss, tt and ff"


# GDS

def check_gds(args):
    import klayout.db as db
    path = Path(args.gds)
    if not path.is_file() or path.stat().st_size == 0:
        raise ViewError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["gdc"]:
        raise ViewError(f"top cells {tops}, not gdc alone")
    top = layout.top_cell()
    box = top.dbbox()
    progress("check_gds", f"{path}: top gdc, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
    misses = []
    for name, count in SRAM_COUNTS.items():
        index = layout.cell_by_name(name) if layout.has_cell(name) else None
        if index is None:
            misses.append(f"no cell {name}")
            continue
        cell = layout.cell(index)
        shapes = sum(not cell.begin_shapes_rec(layer).at_end() for layer in layout.layer_indexes())
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == index)
        progress("check_gds", f"{name}: {placed} placed, {cell.dbbox().width():.1f} x {cell.dbbox().height():.1f} um, "
                              f"shapes on {shapes} layers")
        if cell.is_ghost_cell() or cell.dbbox().empty() or shapes < 5:
            misses.append(f"{name} is an empty cell, not merged")
        if placed != count:
            misses.append(f"{placed} instances of {name} in gdc, not {count}")
    if misses:
        raise ViewError("; ".join(misses))
    return "SRAM layouts merged and placed in gdc"


# Integration constraints

def check_sdc(args):
    text = read_text(args.sdc)
    misses = [f"'{pattern}' in the file" for pattern in (r"^\s*source\s", "/opt/", r"\bget_pins\b", r"\bget_cells\b")
              if re.search(pattern, text, re.M)]
    for clock in MODE_CLOCKS[args.mode]:
        if not re.search(rf"create_clock -name {clock} -period [\d.]+ \[get_ports {clock}\]", text):
            misses.append(f"no clock {clock}")
        if not re.search(rf"set_clock_latency -source .* \[get_clocks {clock}_registers\]", text):
            misses.append(f"no latency stated for {clock}")
    if "set_case_analysis" not in text:
        misses.append("no case analysis")
    if misses:
        raise ViewError("; ".join(misses))

    # Read the constraints in a fresh OpenSTA session against the model
    liberty = read_text(args.liberty)
    widths, pins = liberty_pins(liberty)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    buses = {name for name in widths if any(pin.startswith(name + "[") for pin in pins)}
    names = sorted(buses | {pin for pin in pins if "[" not in pin and pin not in SUPPLIES})
    declarations = []
    for name in names:
        if name in buses:
            direction = next(pins[pin][0] for pin in pins if pin.startswith(name + "["))
            first, last = widths[name]
            declarations.append(f"  {direction} [{first}:{last}] {name};")
        else:
            declarations.append(f"  {pins[name][0]} {name};")
    wrapper = work / "gdc_integration.v"
    wrapper.write_text(f"module gdc_integration ({', '.join(names)});\n" + "\n".join(declarations) + "\n"
                       + "  gdc u_gdc (" + ", ".join(f".{name}({name})" for name in names) + ");\nendmodule\n")
    script = work / f"read_{args.mode}_{args.corner}.tcl"
    script.write_text(f"""read_liberty {args.kit_liberty}
read_liberty {args.liberty}
read_verilog {wrapper}
link_design gdc_integration
set ::gdc_corner {args.corner}
read_sdc {args.sdc}
puts "CHECK_SETUP_BEGIN"
check_setup -verbose
puts "CHECK_SETUP_END"
foreach clock [all_clocks] {{
  foreach delay {{max min}} {{
    set paths [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]
    foreach path $paths {{
      puts "WORST [get_full_name $clock] $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]"
    }}
  }}
}}
exit
""")
    progress("check_sdc", f"reading {args.sdc} at {args.corner} against {args.liberty} in sta")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                                timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"sta did not run: {error}")
    log = result.stdout + result.stderr
    (work / f"read_{args.mode}_{args.corner}.log").write_text(log)
    if result.returncode != 0 or "CHECK_SETUP_END" not in log:
        raise ViewError(f"sta exited {result.returncode}: " + "; ".join(log.strip().splitlines()[-3:]))
    before, rest = log.split("CHECK_SETUP_BEGIN", 1)
    setup, after = rest.split("CHECK_SETUP_END", 1)
    problems = [line for line in (before + after).splitlines()
                if re.search(r"\b(Warning|Error|WARNING|ERROR)\b", line)]
    if problems:
        raise ViewError(f"{len(problems)} warnings or errors: " + "; ".join(problems[:4]))

    # An input without a budget passes only if it reaches nothing in this mode
    timed = {pin for pin, (_, start) in pins.items() if "timing()" in liberty[start:].split('pin("', 2)[1]}
    timed |= set(re.findall(r'related_pin : "(\w+)"', liberty))
    unbudgeted = []
    findings = []
    listing = None
    for line in setup.strip().splitlines():
        if re.match(r"Warning: There (?:are|is) \d+ input ports? missing set_input_delay", line):
            listing = unbudgeted
        elif line.startswith("  ") and listing is not None:
            listing.append(line.strip())
        else:
            listing = None
            findings.append(line)
    findings += [f"{port} has no input delay but reaches the block's registers" for port in unbudgeted
                 if port in timed]
    if findings:
        raise ViewError("check_setup: " + "; ".join(findings[:4]))
    if unbudgeted:
        progress("check_sdc", f"inputs without a budget, unused in {args.mode} mode: {', '.join(unbudgeted)}")
    worst = re.findall(r"^WORST (\S+) (max|min) (\S+) (\S+)$", log, re.M)
    for clock, delay, slack, endpoint in worst:
        progress("check_sdc", f"{clock} {'setup' if delay == 'max' else 'hold'} {float(slack):+.3f} ns at {endpoint}")
    timed = {clock for clock, _, _, _ in worst}
    if not set(MODE_CLOCKS[args.mode]) <= timed:
        raise ViewError(f"no path timed to {sorted(set(MODE_CLOCKS[args.mode]) - timed)}")
    return f"reads cleanly at {args.corner}, check_setup clean, {len(worst)} worst paths reported"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    views = parser.add_subparsers(dest="view", required=True)
    lef = views.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--netlist", required=True)
    liberty = views.add_parser("liberty")
    liberty.add_argument("--liberty", required=True)
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--mode", choices=MODE_CLOCKS, required=True)
    netlist = views.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    spef = views.add_parser("spef")
    spef.add_argument("--spef", nargs="+", required=True, help="SPEF files from max to min rules")
    schedule = views.add_parser("schedule")
    schedule.add_argument("--csv", required=True, help="skew schedule with routed arrivals")
    schedule.add_argument("--schedule", required=True, help="written skew schedule")
    gds = views.add_parser("gds")
    gds.add_argument("--gds", required=True)
    sdc = views.add_parser("sdc")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--mode", choices=MODE_CLOCKS, required=True)
    sdc.add_argument("--corner", required=True)
    sdc.add_argument("--liberty", required=True, help="timing model of the mode at the corner")
    sdc.add_argument("--kit-liberty", required=True, help="kit Liberty of the corner, for the port drivers")
    sdc.add_argument("--work", required=True)
    args = parser.parse_args()

    name = f"check_{args.view}"
    checks = {"lef": check_lef, "liberty": check_liberty, "netlist": check_netlist, "spef": check_spef,
              "gds": check_gds, "sdc": check_sdc, "schedule": check_schedule}
    try:
        summary = checks[args.view](args)
    except (ViewError, OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    print(f"PASS {name}: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check: crashed: {error!r}")
        sys.exit(1)
