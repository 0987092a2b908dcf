// Clock gate
module gdc_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  sky130_fd_sc_hd__sdlclkp_4 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clock)
  );

endmodule
