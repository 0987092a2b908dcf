// Two-flop synchroniser
module gdc_sync2 (
  input  logic clock,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1_reg;
  logic stage2_reg;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= data_in;
      stage2_reg <= stage1_reg;
    end
  end

  assign data_out = stage2_reg;

endmodule
