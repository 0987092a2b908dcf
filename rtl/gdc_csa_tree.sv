// Carry-save compressor tree
module gdc_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    // One level of 3:2 compressors, carries modulo 2^WIDTH
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign next_rows[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      assign next_rows[2*g+1] = {(rows[3*g][WIDTH-2:0] & rows[3*g+1][WIDTH-2:0])
                                 | (rows[3*g][WIDTH-2:0] & rows[3*g+2][WIDTH-2:0])
                                 | (rows[3*g+1][WIDTH-2:0] & rows[3*g+2][WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    gdc_csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
