#!/usr/bin/env python3
"""gdc four-state reset check"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_DIR = os.path.join(ROOT, "tests", "scan")
CELL_MODELS = os.path.join("sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
SRAM_MODELS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
CONTROL_OUTPUTS = ("pilot_out", "trk_valid", "irq_epoch", "ahb_hreadyout", "ahb_hresp")
# Kit models without timing checks; flops and latches switch 1 ns after
# their clock so that zero-delay clock buffers cannot race the data
DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
CELL_OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK")
# Cells that pass a value from pin A, inverted or not
PASS_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal6s|dlybuf|clkdlybuf4s|inv|clkinv|bufinv)\w*$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df\w*$")
START = time.time()


class ToolError(Exception):
    """A tool or an input failed; the check cannot give a result."""


def progress(message):
    print(f"[{time.time() - START:6.1f} s] {message}", flush=True)


# Netlist

class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.modules = {}
        for match in MODULE.finditer(self.text):
            self.modules[match.group(1).strip()] = match.span(3)
        if "gdc" not in self.modules:
            raise ToolError(f"{path} holds no module gdc")

    def instances(self, module):
        start, end = self.modules[module]
        for match in INSTANCE.finditer(self.text, start, end):
            cell = match.group(1).strip()
            if cell in KEYWORDS:
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            yield cell, match.group(2).strip(), pins, match.span(3)

    def assigned(self, module, net):
        start, end = self.modules[module]
        for match in ASSIGN.finditer(self.text, start, end):
            if match.group(1).strip() == net:
                return match.group(2).strip()
        return None

    def driver_flop(self, port):
        """The flop behind a top-level output, through buffers, inverters, assigns and hierarchy."""
        module, net, path = "gdc", port, [port]
        for _ in range(200):
            source = self.assigned(module, net)
            if source is not None:
                net = source
                path.append(net)
                continue
            found = None
            for cell, name, pins, span in self.instances(module):
                if cell in self.modules:
                    for pin, connected in pins.items():
                        if connected == net and self.drives(cell, pin):
                            found = ("module", cell, pin)
                            break
                elif any(pins.get(pin) == net for pin in CELL_OUTPUTS):
                    found = ("cell", cell, name, pins, span)
                if found:
                    break
            if found is None:
                raise ToolError(f"no driver of {net} in module {module} (from {port})")
            if found[0] == "module":
                module, net = found[1], found[2]
                path.append(f"{module}.{net}")
                continue
            _, cell, name, pins, span = found
            path.append(f"{name} ({cell})")
            if FLOP.match(cell):
                return module, name, cell, pins, span, path
            if PASS_CELL.match(cell) and "A" in pins:
                net = pins["A"]
                continue
            raise ToolError(f"{port} is driven by {name} ({cell}), neither a flop nor a buffer")
        raise ToolError(f"no flop found behind {port}")

    def drives(self, module, port):
        start, end = self.modules[module]
        return re.search(rf"^\s*output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", self.text[start:end], re.M) is not None

    def drop_reset(self, port, path):
        """Write a copy in which the flop behind port has its set or reset tied inactive."""
        module, name, cell, pins, span, trace = self.driver_flop(port)
        reset_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in pins), None)
        if reset_pin is None:
            raise ToolError(f"{name} ({cell}) behind {port} has no asynchronous set or reset")
        start, end = span
        connections, count = re.subn(rf"\.{reset_pin}\s*\((\\\S+\s|[^()]*?)\s*\)", f".{reset_pin}(1'b1)",
                                     self.text[start:end])
        if count != 1:
            raise ToolError(f"cannot find pin {reset_pin} of {name}")
        with open(path, "w") as out:
            out.write(self.text[:start] + connections + self.text[end:])
        return module, name, cell, reset_pin, trace


# Testbench

TESTBENCH = r"""// Four-state reset bench, written by tests/four_state.py
`timescale 1ns/1ps
module four_state_tb;

  localparam real HCLK_HALF = 10.0;
  localparam real CORE_HALF = 6.6665;
  localparam integer HCLK_CYCLES = @HCLK_CYCLES@;
  localparam integer REPORTS = 5;

  reg hclk = 1'b0;
  reg clk_core = 1'b0;
  reg clocks_on = 1'b0;
  reg checking = 1'b0;
  reg hresetn = 1'b1;
  reg [31:0] adc_iq = 32'd0;
  reg adc_valid = 1'b1;
  reg ahb_hsel = 1'b0;
  reg [15:0] ahb_haddr = 16'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'd0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq_epoch;
  wire pilot_out;
  wire trk_valid;
  wire [63:0] trk_iq;
  wire [7:0] scan_out;

  // Single slave, so HREADY follows HREADYOUT; an unknown HREADYOUT is
  // taken as high to keep the bus inputs defined
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  gdc dut (
    .clk_core(clk_core), .hclk(hclk), .tclk(1'b0), .hresetn(hresetn),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .adc_iq(adc_iq), .adc_valid(adc_valid),
    .pilot_out(pilot_out), .trk_iq(trk_iq), .trk_valid(trk_valid),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hburst(3'd0), .ahb_hprot(4'd3), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata), .irq_epoch(irq_epoch)
  );

  // Clocks start at the assertion of hresetn
  always begin
    wait (clocks_on);
    #(HCLK_HALF) hclk = 1'b1;
    #(HCLK_HALF) hclk = 1'b0;
  end
  always begin
    wait (clocks_on);
    #(CORE_HALF) clk_core = 1'b1;
    #(CORE_HALF) clk_core = 1'b0;
  end

  // Unknown control outputs
  integer unknown_pilot_out = 0, unknown_trk_valid = 0, unknown_irq_epoch = 0;
  integer unknown_ahb_hreadyout = 0, unknown_ahb_hresp = 0;
  integer core_samples = 0, hclk_samples = 0, failures = 0;
  reg [8*16-1:0] phase = "before reset";

  task report_unknown(input [8*16-1:0] port, input value, inout integer count);
    begin
      if (count < REPORTS) begin
        $display("[tb] unknown %0s = %b at %0.3f ns (%0s)", port, value, $realtime, phase);
      end
      count = count + 1;
    end
  endtask

  task check_core;
    begin
      core_samples = core_samples + 1;
      if ((^pilot_out) === 1'bx) report_unknown("pilot_out", pilot_out, unknown_pilot_out);
      if ((^trk_valid) === 1'bx) report_unknown("trk_valid", trk_valid, unknown_trk_valid);
    end
  endtask

  task check_bus;
    begin
      hclk_samples = hclk_samples + 1;
      if ((^irq_epoch) === 1'bx) report_unknown("irq_epoch", irq_epoch, unknown_irq_epoch);
      if ((^ahb_hreadyout) === 1'bx) report_unknown("ahb_hreadyout", ahb_hreadyout, unknown_ahb_hreadyout);
      if ((^ahb_hresp) === 1'bx) report_unknown("ahb_hresp", ahb_hresp, unknown_ahb_hresp);
    end
  endtask

  always @(negedge clk_core) if (checking) check_core;
  always @(negedge hclk) if (checking) check_bus;

  // Samples: valid, a count on every lane, stepped every 8th cycle
  // Icarus 12 (the Debian package) takes about 9 minutes over the bench
  // when the samples step on every cycle.
  integer sample_cycles = 0;
  always @(negedge clk_core) begin
    if (clocks_on) begin
      sample_cycles = sample_cycles + 1;
      if (sample_cycles % 8 == 0) adc_iq = adc_iq + 32'h11111111;
    end
  end

  // AHB master: one single word transfer, address phase then data phase
  task transfer(input [15:0] address, input write, input [31:0] data, input expect_error,
                output [31:0] read_data);
    integer waits;
    begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      ahb_hsize = 3'd2;
      @(posedge hclk);
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwdata = write ? data : 32'd0;
      waits = 0;
      @(posedge hclk);
      while (ahb_hreadyout !== 1'b1 && waits < 600) begin
        waits = waits + 1;
        @(posedge hclk);
      end
      read_data = ahb_hrdata;
      if (waits == 600) begin
        $display("[tb] FAIL: no response to the transfer at 0x%04h", address);
        failures = failures + 1;
      end else if (ahb_hresp !== expect_error) begin
        $display("[tb] FAIL: 0x%04h answered %0s, expected %0s", address,
                 ahb_hresp === 1'b1 ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY");
        failures = failures + 1;
      end
    end
  endtask

  task expect_read(input [15:0] address, input [31:0] value);
    reg [31:0] data;
    begin
      transfer(address, 1'b0, 32'd0, 1'b0, data);
      if (data !== value) begin
        $display("[tb] FAIL: read 0x%04h returned %h, expected %h", address, data, value);
        failures = failures + 1;
      end
    end
  endtask

  reg [31:0] data;
  integer cycles;

  initial begin
    // Assert hresetn with both clocks still stopped, so the control outputs
    // must clear from the asynchronous reset alone, before any clock edge
    #10;
    phase = "reset";
    hresetn = 1'b0;
    clocks_on = 1'b1;
    $display("[tb] hresetn asserted at %0.3f ns, clocks stopped until now", $realtime);
    // Two flop delays: the core units clear through the reset copy flops
    #4;
    check_core;
    check_bus;
    checking = 1'b1;

    // Minimum reset: 4 hclk cycles, released at a falling edge
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    phase = "after reset";
    $display("[tb] hresetn released at %0.3f ns", $realtime);

    // Window read before CORE_READY, then register traffic
    transfer(16'h1000, 1'b0, 32'd0, 1'b1, data);
    expect_read(16'h0000, 32'h47444301);
    cycles = 0;
    data = 32'd0;
    while (data[0] !== 1'b1 && cycles < 50) begin
      transfer(16'h0018, 1'b0, 32'd0, 1'b0, data);
      cycles = cycles + 1;
    end
    if (data[0] !== 1'b1) begin
      $display("[tb] FAIL: STATUS.CORE_READY never rose (STATUS %h)", data);
      failures = failures + 1;
    end else begin
      $display("[tb] CORE_READY = 1 at %0.3f ns", $realtime);
    end
    transfer(16'h0004, 1'b1, 32'h00000010, 1'b0, data);
    transfer(16'h0010, 1'b1, 32'h00000005, 1'b0, data);
    transfer(16'h0014, 1'b1, 32'h0000000b, 1'b0, data);
    expect_read(16'h0004, 32'h00000010);
    expect_read(16'h0010, 32'h00000005);
    expect_read(16'h0014, 32'h0000000b);
    transfer(16'h0400, 1'b0, 32'd0, 1'b1, data);
    transfer(16'h0400, 1'b1, 32'h12345678, 1'b1, data);
    expect_read(16'h001c, 32'h00000000);
    $display("[tb] register traffic done at %0.3f ns", $realtime);

    // Idle bus, samples still running
    while (hclk_samples < HCLK_CYCLES) @(negedge hclk);
    @(negedge clk_core);
    checking = 1'b0;
    $display("[tb] checked %0d clk_core and %0d hclk falling edges", core_samples, hclk_samples);
    $display("[tb] unknown: pilot_out %0d, trk_valid %0d, irq_epoch %0d, ahb_hreadyout %0d, ahb_hresp %0d",
             unknown_pilot_out, unknown_trk_valid, unknown_irq_epoch, unknown_ahb_hreadyout,
             unknown_ahb_hresp);
    $display("[tb] DONE failures %0d", failures);
    $finish;
  end

endmodule
"""


def write_testbench(path, hclk_cycles):
    with open(path, "w") as out:
        out.write(TESTBENCH.replace("@HCLK_CYCLES@", str(hclk_cycles)))


def run(command, log, timeout, cwd=None):
    """Run a tool into its log; returns its output lines. A time-out or a bad status is a tool failure."""
    progress(f"running {os.path.basename(command[0])}, log {os.path.relpath(log, ROOT)}")
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise ToolError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log}")
    with open(log) as text:
        lines = text.read().splitlines()
    if status != 0:
        print("\n".join(lines[-15:]))
        raise ToolError(f"{os.path.basename(command[0])} exited with status {status}, see {log}")
    return lines


def four_state(args):
    """Returns the unknown counts per control output and the other failure lines."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise ToolError(f"{tool} is not installed")
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ToolError("PDK_ROOT is not set")
    cells = os.path.join(pdk, CELL_MODELS)
    libraries = [os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v")]
    for path in libraries + [os.path.join(SCAN_DIR, name + ".sv") for name in SRAM_MODELS]:
        if not os.path.isfile(path):
            raise ToolError(f"no model file {path}")
    if not os.path.isfile(args.netlist):
        raise ToolError(f"no netlist {args.netlist}")
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    netlist_path = os.path.abspath(args.netlist)
    if args.drop_reset:
        progress(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        netlist_path = os.path.join(build, f"netlist_drop_reset_{args.drop_reset}.v")
        module, name, cell, pin, trace = netlist.drop_reset(args.drop_reset, netlist_path)
        del netlist
        progress(f"fault: {name} ({cell}) in module {module} drives {args.drop_reset}; "
                 f"its {pin} tied to 1 in {os.path.relpath(netlist_path, ROOT)}")
        progress("path: " + " <- ".join(trace))

    testbench = os.path.join(build, "four_state_tb.v")
    write_testbench(testbench, args.hclk_cycles)
    binary = os.path.join(build, "four_state_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    # The scan flush's SRAM models hold dout at 0 and complain when selected.
    # ENABLE stays 0 and every window access is refused, so none is selected.
    sources = [testbench, netlist_path] + [os.path.join(SCAN_DIR, name + ".sv") for name in SRAM_MODELS]
    run(["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb"] + DEFINES + sources + libraries,
        os.path.join(build, "iverilog.log"), args.timeout)
    if not os.path.isfile(binary):
        raise ToolError(f"iverilog wrote no {binary}")

    progress("simulating")
    lines = run(["vvp", "-n", binary], os.path.join(build, "simulation.log"), args.timeout, cwd=build)
    unknown = {port: 0 for port in CONTROL_OUTPUTS}
    failures = []
    done = False
    for line in lines:
        if line.startswith("[tb]"):
            print("  " + line, flush=True)
        if "selected in shift" in line:
            raise ToolError(f"an SRAM macro was selected, which its model cannot answer: {line.strip()}")
        match = re.match(r"\[tb\] unknown: (.*)$", line)
        if match:
            for port, count in re.findall(r"(\w+) (\d+)", match.group(1)):
                unknown[port] = int(count)
        if line.startswith("[tb] FAIL"):
            failures.append(line)
        match = re.match(r"\[tb\] DONE failures (\d+)", line)
        if match:
            done = True
            if int(match.group(1)) != len(failures):
                raise ToolError("the bench's failure count differs from its failure lines")
    if not done:
        raise ToolError("the simulation ended before the end of the bench")
    return unknown, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "gdc", "results", "1_synth.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "four_state"))
    parser.add_argument("--drop-reset", choices=CONTROL_OUTPUTS, default=None,
                        help="tie the set or reset of the flop behind this output inactive, in a copy")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only if the check fails on the faulted output alone")
    parser.add_argument("--hclk-cycles", type=int, default=400, help="hclk falling edges to check")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool run")
    args = parser.parse_args()
    if args.expect_fail and args.drop_reset is None:
        parser.error("--expect-fail needs --drop-reset")

    name = os.path.basename(args.netlist)
    try:
        unknown, failures = four_state(args)
    except ToolError as error:
        print(f"FAIL: four-state check of {name} could not run: {error}")
        return 2
    except Exception as error:
        print(f"FAIL: four-state check of {name} stopped: {type(error).__name__}: {error}")
        return 2
    elapsed = time.time() - START
    bad = sorted(port for port, count in unknown.items() if count)
    for port in CONTROL_OUTPUTS:
        print(f"{port:14s} {'unknown at ' + str(unknown[port]) + ' edges' if unknown[port] else 'known throughout'}")
    passed = not bad and not failures

    if args.expect_fail:
        if bad == [args.drop_reset] and not failures:
            print(f"PASS: the four-state check of {name} fails on {args.drop_reset} alone "
                  f"with its flop's reset removed ({elapsed:.0f} s)")
            return 0
        if passed:
            print(f"FAIL: the four-state check of {name} passed with the reset of {args.drop_reset} removed "
                  f"({elapsed:.0f} s)")
        else:
            print(f"FAIL: unknown {bad or 'none'} and {len(failures)} other failures, expected "
                  f"{args.drop_reset} alone ({elapsed:.0f} s)")
        return 1
    if passed:
        print(f"PASS: four-state check of {name}, no control output unknown after reset ({elapsed:.0f} s)")
        return 0
    print(f"FAIL: four-state check of {name}, unknown {bad or 'none'}, {len(failures)} other failures "
          f"({elapsed:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
