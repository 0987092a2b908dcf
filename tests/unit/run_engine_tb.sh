#!/bin/sh
# Engine unit bench: model vectors, Verilator build, fixed and random history latency
set -e
cd "$(dirname "$0")/../.."
out=build/engine
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p $out

echo "run_engine_tb: vectors"
python3 tests/unit/engine_vectors.py --out $out/vectors --passes 12 --taps 6

echo "run_engine_tb: lint"
verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#0 \
  rtl/gdc_engine.sv rtl/gdc_kalman.sv rtl/gdc_lms.sv rtl/gdc_clock_gate.sv \
  $kit/primitives.v $kit/sky130_fd_sc_hd.v --top-module gdc_engine

echo "run_engine_tb: build"
# The kit library is read only for the clock-gate cell; its own warnings are not ours
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --Mdir $out/obj --top-module engine_tb -o engine_tb \
  tests/unit/engine_tb.sv rtl/gdc_engine.sv rtl/gdc_kalman.sv rtl/gdc_lms.sv rtl/gdc_clock_gate.sv \
  $kit/primitives.v $kit/sky130_fd_sc_hd.v > $out/build.log 2>&1 || { tail -40 $out/build.log; exit 1; }

echo "run_engine_tb: history reads acknowledged after 4 cycles"
$out/obj/engine_tb +vectors=$out/vectors | tee $out/run_fixed.log
grep -q "engine_tb: PASS" $out/run_fixed.log

echo "run_engine_tb: history reads acknowledged after 1 to 4 cycles"
$out/obj/engine_tb +vectors=$out/vectors +random_latency | tee $out/run_random.log
grep -q "engine_tb: PASS" $out/run_random.log
