#!/usr/bin/env python3
"""gdc scan flush test

Shifts every scan chain of a gate-level netlist of gdc in shift mode
(scan_mode = 1, scan_en = 1, hresetn = 1, clk_core = hclk = 0, tclk
25 MHz) and measures each chain's length.

1. Counts the scan flops (sky130_fd_sc_hd__sdf* and sedf* instances).
2. Fills every chain with zeros, shifts a single one into each scan_in
   and counts tclk cycles until it leaves each scan_out: that count is
   the chain's length.
3. Shifts a pseudo-random pattern, different on each chain and longer
   than the flop count, then zeros, and compares each scan_out stream
   bit for bit with its scan_in stream delayed by the chain's length.
4. Passes when every chain returns the one without a mismatch and the
   lengths add up to the flop count.

The simulator is Verilator. Cell models come from the kit's typical
Liberty file through Yosys read_liberty, generated into the build
folder; the clock gate and the SRAM macros use the models in tests/scan/.
Flop state starts random, so the zero fill is tested too.

--break-chain K ties the scan input of chain K's middle flop to 0 in a
copy of the netlist. With --expect-fail the run passes only if the flush
test then fails on chain K and on no other chain.

Exit status: 0 pass, 1 test failure, 2 tool or input failure.

Usage: tests/scan_flush.py [--netlist build/gdc/results/6_final.v]
                           [--build build/scan_flush]
                           [--lengths build/gdc/reports/scan_chains_measured.txt]
       tests/scan_flush.py --break-chain 3 --expect-fail
"""

import argparse
import collections
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_DIR = os.path.join(ROOT, "tests", "scan")
CHAINS = 8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)\w*$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
CLOCK_GATE_MODEL = "sky130_fd_sc_hd__sdlclkp_4"
SRAM_STUBS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
# Cells that pass a scan bit unchanged between two flops
PASS_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal6s|dlybuf|clkdlybuf4s)\w*$")
LOCKUP_LATCH = re.compile(r"^sky130_fd_sc_hd__dlxtn_\d+$")
LIBERTY = os.path.join("sky130A", "libs.ref", "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
VERILATOR_FLAGS = [
    "--binary", "--timing", "-fno-dfg", "--timescale", "1ns/1ps",
    "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
    "--top-module", "flush_tb", "-o", "flush_tb",
]
START = time.time()


class ToolError(Exception):
    """A tool or an input failed; the test cannot give a result."""


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


def run(command, log, timeout):
    """Run a tool into its log, reporting every 30 s while it runs."""
    progress(f"running {os.path.basename(command[0])}, log {os.path.relpath(log, ROOT)}")
    started = time.time()
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
        while True:
            try:
                status = process.wait(timeout=30)
                break
            except subprocess.TimeoutExpired:
                if time.time() - started > timeout:
                    process.kill()
                    process.wait()
                    raise ToolError(f"{command[0]} timed out after {timeout} s, see {log}")
                progress(f"{os.path.basename(command[0])} still running")
    if status != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        raise ToolError(f"{command[0]} exited with status {status}, see {log}")


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        if not re.search(r"^\s*module\s+gdc\b", self.text, re.M):
            raise ToolError(f"{path} holds no module gdc")
        self.instances = {}
        self.spans = {}
        self.loads = collections.defaultdict(list)
        for match in INSTANCE.finditer(self.text):
            cell, name, connections = match.group(1), match.group(2), match.group(3)
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.instances[name] = (cell, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        if not self.instances:
            raise ToolError(f"{path} holds no cell instance")
        self.aliases = collections.defaultdict(list)
        for match in ASSIGN.finditer(self.text):
            self.aliases[match.group(2).strip()].append(match.group(1).strip())

    def cells(self):
        return collections.Counter(cell for cell, _ in self.instances.values())

    def scan_flops(self):
        return sum(1 for cell, _ in self.instances.values() if SCAN_FLOP.match(cell))

    def next_flops(self, net):
        """Scan flops and scan_out ports that take this net, through buffers and lockup latches."""
        found = []
        queue = collections.deque([net])
        seen = {net}
        while queue:
            current = queue.popleft()
            if current.startswith("scan_out["):
                found.append(current)
            for alias in self.aliases.get(current, []):
                if alias not in seen:
                    seen.add(alias)
                    queue.append(alias)
            for name, pin in self.loads.get(current, []):
                cell, pins = self.instances[name]
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    found.append(name)
                    continue
                if (pin == "A" and PASS_CELL.match(cell)) or (pin == "D" and LOCKUP_LATCH.match(cell)):
                    output = pins.get("X") or pins.get("Q")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return found

    def trace(self, chain):
        """Flops of one chain, scan_in to scan_out, from the connections alone."""
        flops = []
        net = f"scan_in[{chain}]"
        while True:
            found = self.next_flops(net)
            if len(found) != 1:
                raise ToolError(f"chain {chain}: net {net} reaches {len(found)} scan inputs, cannot trace")
            if found[0].startswith("scan_out["):
                if found[0] != f"scan_out[{chain}]":
                    raise ToolError(f"chain {chain} ends at {found[0]}")
                return flops
            flops.append(found[0])
            if len(flops) > len(self.instances):
                raise ToolError(f"chain {chain} loops")
            net = self.instances[found[0]][1].get("Q")

    def flop_driven_resets(self, chain):
        """Flops of a chain whose asynchronous set or reset comes from a flop, a shift hazard."""
        drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin in ("X", "Q"):
                if pin in pins:
                    drivers[pins[pin]] = name
        found = []
        for name in self.trace(chain):
            pins = self.instances[name][1]
            net = pins.get("RESET_B") or pins.get("SET_B")
            source = drivers.get(net)
            while source and PASS_CELL.match(self.instances[source][0]):
                source = drivers.get(self.instances[source][1].get("A"))
            if source and SCAN_FLOP.match(self.instances[source][0]):
                found.append((name, source))
        return found

    def break_chain(self, chain, path):
        """Write a copy with the middle flop of the chain taking 0 at SCD."""
        flops = self.trace(chain)
        if len(flops) < 3:
            raise ToolError(f"chain {chain} has {len(flops)} flops, too short to break")
        victim = flops[len(flops) // 2]
        start, end = self.spans[victim]
        connections, count = re.subn(r"\.SCD\s*\((\\\S+\s|[^()]*?)\s*\)", ".SCD(1'b0)", self.text[start:end])
        if count != 1:
            raise ToolError(f"cannot find the SCD pin of {victim}")
        with open(path, "w") as out:
            out.write(self.text[:start] + connections + self.text[end:])
        return len(flops), len(flops) // 2, victim


# Models

def write_models(netlist, build):
    """Cell models for Verilator: Liberty functions, clock gates, SRAM stubs, empty physical cells."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ToolError("PDK_ROOT is not set")
    liberty = os.path.join(pdk, LIBERTY)
    if not os.path.isfile(liberty):
        raise ToolError(f"no Liberty file {liberty}")
    models = os.path.join(build, "models")
    os.makedirs(models, exist_ok=True)

    # Liberty functions
    # opt merges the two state variables of each flop into one register.
    liberty_models = os.path.join(models, "cells_liberty.v")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch {liberty}; "
         f"proc; opt -purge; write_verilog -noattr {liberty_models}"],
        os.path.join(build, "yosys.log"), 300)
    with open(liberty_models) as text:
        modelled = set(re.findall(r"^module\s+(\w+)", text.read(), re.M))
    files = [liberty_models]

    # Clock gates: the project model under each drive strength used
    with open(os.path.join(SCAN_DIR, CLOCK_GATE_MODEL + ".sv")) as text:
        clock_gate = text.read()
    empty_cells = []
    for cell in sorted(netlist.cells()):
        if cell in SRAM_STUBS:
            files.append(os.path.join(SCAN_DIR, cell + ".sv"))
        elif CLOCK_GATE.match(cell):
            path = os.path.join(models, cell + ".sv")
            with open(path, "w") as out:
                out.write(clock_gate.replace(CLOCK_GATE_MODEL, cell))
            files.append(path)
        elif cell not in modelled:
            # Only a cell without pins (tap, filler) may go without a function
            if any(pins for name, (kind, pins) in netlist.instances.items() if kind == cell):
                raise ToolError(f"no simulation model for cell {cell}")
            empty_cells.append(cell)
    physical = os.path.join(models, "cells_physical.v")
    with open(physical, "w") as out:
        out.write("// Empty models of cells without pins, written by tests/scan_flush.py\n")
        for cell in empty_cells:
            out.write(f"module {cell} ();\nendmodule\n")
    files.append(physical)
    return files


def build_simulator(netlist_path, model_files, obj, timeout, jobs):
    """Verilate the netlist unless the same inputs were built before."""
    sources = model_files + [os.path.join(SCAN_DIR, "flush_tb.sv"), netlist_path]
    digest = hashlib.sha256(" ".join(VERILATOR_FLAGS).encode())
    for path in sources:
        with open(path, "rb") as source:
            digest.update(source.read())
    stamp = os.path.join(obj, "inputs.sha256")
    binary = os.path.join(obj, "flush_tb")
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        progress("simulator is up to date")
        return binary
    if os.path.isdir(obj):
        shutil.rmtree(obj)
    os.makedirs(obj)
    run(["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--build-jobs", str(jobs), "--Mdir", obj] + sources,
        os.path.join(obj, "verilator.log"), timeout)
    if not os.path.isfile(binary):
        raise ToolError(f"Verilator wrote no {binary}")
    with open(stamp, "w") as out:
        out.write(digest.hexdigest())
    return binary


# Stimulus and check

def write_stimulus(path, flops, seed):
    """Zero fill, a single one, zeros, a random pattern, zeros.

    Returns the scan_in words and the cycles of the one and of the pattern's start.
    """
    generator = random.Random(seed)
    margin = 16
    words = [0] * (flops + margin)
    one_cycle = len(words)
    words.append((1 << CHAINS) - 1)
    words += [0] * (flops + margin)
    pattern_cycle = len(words)
    words += [generator.getrandbits(CHAINS) for _ in range(flops + margin)]
    words += [0] * (flops + margin)
    with open(path, "w") as out:
        out.write("".join(f"{word:02x}\n" for word in words))
    return words, one_cycle, pattern_cycle


def simulate(binary, stimulus, response, log, seed, timeout):
    command = [binary, f"+stimulus={stimulus}", f"+response={response}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    progress("simulating")
    errors = []
    done = False
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        # A hung simulation prints nothing, so a timer ends it
        expired = []
        timer = threading.Timer(timeout, lambda: (expired.append(True), process.kill()))
        timer.start()
        for line in process.stdout:
            out.write(line)
            if line.startswith("shifted"):
                progress(line.strip())
            elif "ERROR" in line or "%Error" in line:
                errors.append(line.strip())
                print(line.rstrip(), flush=True)
            elif line.startswith("DONE"):
                done = True
        status = process.wait()
        timer.cancel()
    if expired:
        raise ToolError(f"simulation timed out after {timeout} s, see {log}")
    if status != 0 or not done:
        raise ToolError(f"simulation ended with status {status} before the end of the stimulus, see {log}")
    with open(response) as text:
        outputs = [int(line, 16) for line in text]
    return outputs, errors


def check_chains(words, outputs, one_cycle, pattern_cycle):
    """Length and mismatch count of each chain; length None when the one never returned."""
    if len(outputs) != len(words):
        raise ToolError(f"response has {len(outputs)} cycles, stimulus {len(words)}")
    results = []
    for chain in range(CHAINS):
        ins = [(word >> chain) & 1 for word in words]
        outs = [(word >> chain) & 1 for word in outputs]
        # The one must leave before the pattern could
        arrival = next((cycle for cycle in range(one_cycle, pattern_cycle) if outs[cycle]), None)
        if arrival is None:
            results.append((None, None, None))
            continue
        length = arrival - one_cycle
        mismatches = [cycle for cycle in range(length, len(outs)) if outs[cycle] != ins[cycle - length]]
        results.append((length, len(mismatches), mismatches[0] if mismatches else None))
    return results


def write_lengths(path, results):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as out:
        for chain, (length, _, _) in enumerate(results):
            out.write(f"chain {chain} length {length if length is not None else 'none'}\n")


def flush_test(args):
    """Returns whether the test passed, the failing chains, the sum of lengths and the flop count."""
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    for tool in ("verilator", "yosys"):
        if shutil.which(tool) is None:
            raise ToolError(f"{tool} is not installed")
    if not os.path.isfile(args.netlist):
        raise ToolError(f"no netlist {args.netlist}")
    if args.lengths and os.path.exists(args.lengths):
        os.remove(args.lengths)

    progress(f"reading {args.netlist}")
    netlist = Netlist(args.netlist)
    flops = netlist.scan_flops()
    latches = sum(1 for cell, _ in netlist.instances.values() if LOCKUP_LATCH.match(cell))
    progress(f"{len(netlist.instances)} instances, {flops} scan flops, {latches} lockup latches")
    if flops == 0:
        raise ToolError("the netlist holds no scan flop")

    # Chains by connection, to help diagnose a failing chain
    connected = []
    for chain in range(CHAINS):
        try:
            connected.append(f"{len(netlist.trace(chain))} flops by connection")
            for flop, source in netlist.flop_driven_resets(chain):
                connected[-1] += f"; the set or reset of {flop} comes from scan flop {source}"
        except ToolError as error:
            connected.append(str(error))

    netlist_path = os.path.abspath(args.netlist)
    obj = os.path.join(build, "obj")
    if args.break_chain is not None:
        netlist_path = os.path.join(build, f"netlist_break_chain{args.break_chain}.v")
        length, position, victim = netlist.break_chain(args.break_chain, netlist_path)
        progress(f"fault: chain {args.break_chain} ({length} flops by connection) "
                 f"broken at flop {position}, {victim} SCD tied to 0")
        obj = os.path.join(build, f"obj_break_chain{args.break_chain}")

    model_files = write_models(netlist, build)
    del netlist
    binary = build_simulator(netlist_path, model_files, obj, args.timeout, args.jobs)

    stimulus = os.path.join(build, "stimulus.hex")
    response = os.path.join(build, "response.hex")
    words, one_cycle, pattern_cycle = write_stimulus(stimulus, flops, args.seed)
    progress(f"stimulus: {len(words)} tclk cycles, one shifted in at cycle {one_cycle}")
    outputs, errors = simulate(binary, stimulus, response, os.path.join(build, "simulation.log"),
                               args.seed, args.timeout)
    results = check_chains(words, outputs, one_cycle, pattern_cycle)

    # Report
    failing = []
    for chain, (length, mismatches, first) in enumerate(results):
        if length is None:
            print(f"chain {chain}: FAIL, the one never reached scan_out[{chain}] ({connected[chain]})")
            failing.append(chain)
        elif mismatches:
            print(f"chain {chain}: length {length}, FAIL, {mismatches} mismatches, first at cycle {first} "
                  f"({connected[chain]})")
            failing.append(chain)
        else:
            print(f"chain {chain}: length {length}, pattern matches")
    if args.lengths:
        write_lengths(args.lengths, results)
        progress(f"lengths written to {args.lengths}")
    total = sum(length for length, _, _ in results if length is not None)
    passed = not failing and not errors and total == flops
    if total != flops:
        print(f"sum of lengths {total} differs from the scan flop count {flops}")
    if errors:
        print(f"{len(errors)} errors in the simulation, see {os.path.join(build, 'simulation.log')}")
    return passed, failing, total, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "gdc", "results", "6_final.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scan_flush"))
    parser.add_argument("--lengths", default=None,
                        help="chain length file (default build/gdc/reports/scan_chains_measured.txt; "
                        "none with --break-chain)")
    parser.add_argument("--break-chain", type=int, choices=range(CHAINS), default=None)
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the test fails on the broken chain alone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator threads and build jobs")
    args = parser.parse_args()
    if args.expect_fail and args.break_chain is None:
        parser.error("--expect-fail needs --break-chain")
    if args.lengths is None and args.break_chain is None:
        args.lengths = os.path.join(ROOT, "build", "gdc", "reports", "scan_chains_measured.txt")
    if args.break_chain is not None and args.build == parser.get_default("build"):
        args.build = os.path.join(args.build, f"break_chain{args.break_chain}")

    try:
        passed, failing, total, flops = flush_test(args)
    except ToolError as error:
        print(f"FAIL: scan flush could not run: {error}")
        return 2
    except Exception as error:
        print(f"FAIL: scan flush stopped: {type(error).__name__}: {error}")
        return 2
    elapsed = time.time() - START
    verdict = f"{CHAINS} chains, lengths add up to {total} of {flops} scan flops, {elapsed:.0f} s"

    if args.expect_fail:
        if not passed and failing == [args.break_chain]:
            print(f"PASS: the flush test fails on broken chain {args.break_chain} alone ({verdict})")
            return 0
        if passed:
            print(f"FAIL: the flush test passed with chain {args.break_chain} broken ({verdict})")
        else:
            print(f"FAIL: chains {failing} fail, expected chain {args.break_chain} alone ({verdict})")
        return 1
    print(f"{'PASS' if passed else 'FAIL'}: scan flush, {verdict}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
