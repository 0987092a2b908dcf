#!/bin/sh
# Build the gdc testbench with Verilator and run every bench test.
# Usage: tests/run_bench.sh [test[,test...] ...]   (default: the twelve sign-off runs)
set -u
cd "$(dirname "$0")/.."

out=build/bench
mkdir -p "$out"

# Quiet copies of the kit SRAM models: the kit's print every access
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e '1i `timescale 1ns/1ps' \
    "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" > "$out/$macro.v"
done

# Functional models of the two kit cells in the RTL
cat > "$out/cells.v" <<'CELLS'
`timescale 1ns/1ps
module sky130_fd_sc_hd__mux2_4 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS

echo "building the bench"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module gdc_tb -j 4 --Mdir "$out/obj" -o gdc_tb \
  "$out/cells.v" "$out"/sky130_sram_*.v rtl/*.sv tb/gdc_tb.sv > "$out/build.log" 2>&1 || {
  grep -E "%Error|error:" "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
}

tests=${*:-"workload phase90 drift bin_change invalid epoch_len ahb cdc collide overrun reset lms_delay,scan"}
failed=0
for test in $tests; do
  start=$(date +%s.%N)
  "$out/obj/gdc_tb" +test="$test" +period_ns=13.333 > "$out/$test.log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$out/$test.log" | tail -n 1)
  # Verilator adds its own "- " lines after $finish; the verdict is the line before them
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$test.log"; then
    printf "%-12s PASS  %6.2f s\n" "$test" "$seconds"
  else
    printf "%-12s FAIL  %6.2f s  (%s)\n" "$test" "$seconds" "$out/$test.log"
    grep -E "ERROR|BENCH FAIL" "$out/$test.log" | head -5
    failed=$((failed + 1))
  fi
done
grep -h "^FIGURE" "$out"/workload.log 2>/dev/null
exit $failed
