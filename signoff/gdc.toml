include = ["signoff/gdc.limits.toml", "signoff/gdc.sources.toml"]
design = "design.json"
patience = 4

# The layout under judgement; -D stage=3_place reads an earlier database
[vars]
stage = "6_final"

[files]
synth = "build/gdc/results/1_synth.v"
odb = "build/gdc/results/$stage.odb"
gds = "build/gdc/results/6_final.gds"

# Modes: functional and scan shift, each holding scan_mode and scan_en by case analysis
[[mode]]
name = "func"
sdc = ["constraints/gdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdc_shift.sdc"]

# Kit SRAMs, by name
# The layout is built with run-time copies of the SRAM LEFs that give each
# input pin an antenna gate area; scripts/sram_views.py writes them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/gdc/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/gdc/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# SRAM address and mask pins carry a 0.04 ns slew limit that no kit cell meets
[[timing.macro_pin]]
name = ["u_hist*/u_macro/addr*", "u_hist*/u_macro/wmask*", "u_taps/u_macro/addr*", "u_taps/u_macro/wmask*", "u_kstate/u_macro/addr*", "u_kstate/u_macro/wmask*"]
reason = "the SRAM Liberty sets 0.04 ns on address and mask pins, below any kit driver; held to the SDC's max transition instead"

# hresetn is the bus reset, on the north edge with the AHB port: the same
# 9 ns budget on hclk, so that recovery and removal of the hclk domain are timed
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 9.0]

# Scan ports stand in the RTL; chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# The lockup latch where scan chain 0 passes from the register tree to the core tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch, transparent while its launching clock is low; it holds shift data across the change of clock tree"

# Clock-domain crossings (the specification, clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_request_q", "u_regs.u_core.cfg_acknowledge", "u_regs.u_core.status_toggle", "u_regs.u_core.window_acknowledge", "u_regs.window_request_q"]
reason = "request, acknowledge and toggle handshakes between hclk and clk_core, each through a two-flop gdc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_transfer_q"]
reason = "configuration transfer bank, held in hclk from its request toggle until the acknowledge returns, and captured in clk_core only when the request has passed its synchroniser"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clkrst.u_core_reset_sync.data_out", "u_clkrst.u_core_reset_sync.stage1_reg"]
modes = ["func"]
reason = "bus reset into the core reset synchroniser: asynchronous assertion, release on clk_core"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.reset_copy_q[0]"]
modes = ["func"]
reason = "the core domain's reset state crosses back to hclk as core-ready through a two-flop gdc_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_regs.window_write_q", "u_regs.window_wdata_q", "u_regs.window_sel_q", "u_regs.window_addr_q"]
reason = "memory-window request bank, held in hclk while the window request passes its synchroniser to clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.status_snapshot"]
reason = "status snapshot, held in clk_core while its toggle passes the synchroniser to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.window_response_rdata"]
reason = "window read data, held in clk_core while the window acknowledge passes its synchroniser to hclk"

# Scan ports in functional mode carry no data; they get the north edge's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
load_ff = 10.0

# AHB-Lite slave inputs that the register port does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite slave may ignore HBURST and HPROT, and HTRANS[0]: every transfer is a single zero-wait access, so SEQ is taken as NONSEQ and BUSY as IDLE, both with an OKAY response"
