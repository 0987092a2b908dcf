// Pilot code generator
module gdc_code (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       enable,
  input  logic [3:0] chip_div,
  input  logic [5:0] code_delay,
  output logic       pilot_out,
  output logic       reference
);

  // State s[1..10] is lfsr_q[0..9]; the chip is s[10]
  logic [9:0]  lfsr_q;
  logic [3:0]  divider_q;
  logic [62:0] chip_history_q;
  logic        pilot_q;
  logic        reference_q;
  logic        chip;
  logic        advance;
  logic [63:0] chip_window;

  assign chip = enable & lfsr_q[9];
  assign advance = divider_q >= chip_div;

  // Chip LFSR x^10 + x^3 + 1 and divider, all ones while disabled
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lfsr_q <= '1;
      divider_q <= '0;
    end else if (!enable) begin
      lfsr_q <= '1;
      divider_q <= '0;
    end else if (advance) begin
      lfsr_q <= {lfsr_q[8:0], lfsr_q[2] ^ lfsr_q[9]};
      divider_q <= '0;
    end else begin
      divider_q <= divider_q + 4'd1;
    end
  end

  // Chip history, cleared while disabled
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_history_q <= '0;
    end else if (!enable) begin
      chip_history_q <= '0;
    end else begin
      chip_history_q <= {chip_history_q[61:0], chip};
    end
  end

  // Delayed reference chip
  assign chip_window = {chip_history_q, chip};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reference_q <= 1'b0;
      pilot_q <= 1'b0;
    end else begin
      reference_q <= chip_window[code_delay];
      pilot_q <= chip;
    end
  end

  assign pilot_out = pilot_q;
  assign reference = reference_q;

endmodule
