// Polyphase shaping filter of one lane, four rails of eight signed taps each.
module utx_rrc_filter (
  input  logic        clk,
  input  logic [7:0]  nonzero,    // symbol j of the lane's window at bit j, oldest first
  input  logic [31:0] negative,   // rail r at [8r+7:8r], 1 for a -1 symbol
  input  logic [79:0] taps,       // tap paired with symbol j at [10j+9:10j]
  output logic [39:0] filtered    // rail r at [10r+9:10r]
);

  // TERMS
  // A -1 symbol adds the inverted tap, and the carry of each inversion is counted
  // apart and added to the half sum, which also carries the +1 of the rounding.
  logic [9:0] term [4][8];
  logic [2:0] carry_low [4];
  logic [2:0] carry_high [4];

  always_comb begin
    for (int rail = 0; rail < 4; rail++) begin
      carry_low[rail] = '0;
      carry_high[rail] = '0;
      for (int j = 0; j < 8; j++) begin
        term[rail][j] = nonzero[j] ? taps[10*j +: 10] ^ {10{negative[8*rail+j]}} : 10'd0;
      end
      for (int j = 0; j < 4; j++) begin
        carry_low[rail] = carry_low[rail] + 3'(nonzero[j] & negative[8*rail+j]);
        carry_high[rail] = carry_high[rail] + 3'(nonzero[j+4] & negative[8*rail+j+4]);
      end
    end
  end

  // HALF SUMS
  logic signed [12:0] half_low [4];
  logic signed [12:0] half_high [4];

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 4; rail++) begin
      half_low[rail] <= 13'(signed'(term[rail][0])) + 13'(signed'(term[rail][1]))
                      + 13'(signed'(term[rail][2])) + 13'(signed'(term[rail][3]))
                      + 13'(carry_low[rail]) + 13'sd1;
      half_high[rail] <= 13'(signed'(term[rail][4])) + 13'(signed'(term[rail][5]))
                       + 13'(signed'(term[rail][6])) + 13'(signed'(term[rail][7]))
                       + 13'(carry_high[rail]);
    end
  end

  // ROUND AND SATURATE
  logic signed [13:0] total [4];
  logic signed [12:0] halved [4];
  logic [9:0] limited [4];

  always_comb begin
    for (int rail = 0; rail < 4; rail++) begin
      total[rail] = 14'(half_low[rail]) + 14'(half_high[rail]);
      halved[rail] = total[rail][13:1];
      if (halved[rail] > 13'sd511) begin
        limited[rail] = 10'h1ff;
      end else if (halved[rail] < -13'sd512) begin
        limited[rail] = 10'h200;
      end else begin
        limited[rail] = halved[rail][9:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 4; rail++) begin
      filtered[10*rail +: 10] <= limited[rail];
    end
  end

endmodule
