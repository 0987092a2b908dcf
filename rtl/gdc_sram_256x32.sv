// SRAM 256x32 wrapper
module gdc_sram_256x32 (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        p0_csb,
  input  logic        p0_web,
  input  logic [3:0]  p0_wmask,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_din,
  output logic [31:0] p0_dout,
  input  logic        p1_csb,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_dout
);

  // Deselect both ports in scan shift
  logic csb0;
  logic csb1;

  assign csb0 = p0_csb | scan_mode;
  assign csb1 = p1_csb | scan_mode;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (p0_web),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_din),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

endmodule
