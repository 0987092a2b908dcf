#!/usr/bin/env python3
# SRAM run-time views
"""Write run-time copies of the kit's SRAM views for the flow.

The LEF copy gives every input pin an antenna gate area, so that the
router repairs antennas on nets into the macro. The Liberty copy drops
the 0.04 ns max_transition on address and mask pins, which no kit cell
meets and which stops repair_design at the slow corner; the SDC holds
those pins to its own max transition instead.
"""
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "sky130A/libs.ref/sky130_sram_macros")
GATE_AREA = "0.06"


def copy_lef(source, target):
    text = open(source).read()
    count = 0
    out = []
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            out.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            count += 1
    with open(target, "w") as handle:
        handle.writelines(out)
    return count


def copy_lib(source, target):
    text = open(source).read()
    stripped, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    with open(target, "w") as handle:
        handle.write(stripped)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for macro in args.macros:
        lef = copy_lef(f"{KIT}/lef/{macro}.lef", f"{args.out}/{macro}.lef")
        lib = copy_lib(f"{KIT}/lib/{macro}_TT_1p8V_25C.lib",
                       f"{args.out}/{macro}_TT_1p8V_25C.lib")
        print(f"sram_views: {macro}: {lef} input pins with antenna area, "
              f"{lib} slew limits removed")
        if lef == 0 or lib == 0:
            sys.exit(f"sram_views: {macro}: nothing changed, kit view differs")


if __name__ == "__main__":
    main()
