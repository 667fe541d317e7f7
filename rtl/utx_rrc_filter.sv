// Polyphase shaping filter of one lane, four rails of eight signed taps each.
module utx_rrc_filter (
  input  logic        clk,
  input  logic [7:0]  nonzero,    // symbol j of the lane's window at bit j, oldest first
  input  logic [31:0] negative,   // rail r at [8r+7:8r], 1 for a -1 symbol
  input  logic [79:0] taps,       // tap paired with symbol j at [10j+9:10j]
  output logic [39:0] filtered    // rail r at [10r+9:10r]
);

  // TERMS
  // A -1 symbol adds the inverted tap, which is one short of the negated tap. The nine
  // +1s, one for each inverted tap and one for the rounding, enter the compressor tree
  // as a two-bit count of the first three and in the free low bits of the carry rows.
  logic [13:0] term [4][8];
  logic [7:0]  fix [4];
  logic [13:0] fix_count [4];

  always_comb begin
    for (int rail = 0; rail < 4; rail++) begin
      for (int j = 0; j < 8; j++) begin
        term[rail][j] = nonzero[j] ? 14'(signed'(taps[10*j +: 10] ^ {10{negative[8*rail+j]}})) : 14'd0;
        fix[rail][j] = nonzero[j] & negative[8*rail+j];
      end
      fix_count[rail] = {12'd0, 2'(fix[rail][0]) + 2'(fix[rail][1]) + 2'(fix[rail][2])};
    end
  end

  // CARRY-SAVE SUM
  // Each 3:2 row returns its sum and its carry shifted up one bit, with bit 0 free.
  function automatic logic [27:0] compress(input logic [13:0] a, input logic [13:0] b,
                                           input logic [13:0] c, input logic low);
    logic [13:0] sum;
    logic [13:0] carry;
    sum = a ^ b ^ c;
    carry = {a[12:0] & b[12:0] | a[12:0] & c[12:0] | b[12:0] & c[12:0], low};
    return {carry, sum};
  endfunction

  logic [27:0] level_one [4][3];
  logic [27:0] level_two [4][2];
  logic [27:0] level_three [4];
  logic [27:0] level_four [4];
  logic [13:0] partial_sum [4];
  logic [13:0] partial_carry [4];

  always_comb begin
    for (int rail = 0; rail < 4; rail++) begin
      level_one[rail][0] = compress(term[rail][0], term[rail][1], term[rail][2], fix[rail][3]);
      level_one[rail][1] = compress(term[rail][3], term[rail][4], term[rail][5], fix[rail][4]);
      level_one[rail][2] = compress(term[rail][6], term[rail][7], fix_count[rail], fix[rail][5]);
      level_two[rail][0] = compress(level_one[rail][0][13:0], level_one[rail][0][27:14],
                                    level_one[rail][1][13:0], fix[rail][6]);
      level_two[rail][1] = compress(level_one[rail][1][27:14], level_one[rail][2][13:0],
                                    level_one[rail][2][27:14], fix[rail][7]);
      level_three[rail] = compress(level_two[rail][0][13:0], level_two[rail][0][27:14],
                                   level_two[rail][1][13:0], 1'b1);
      level_four[rail] = compress(level_three[rail][13:0], level_three[rail][27:14],
                                  level_two[rail][1][27:14], 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 4; rail++) begin
      partial_sum[rail] <= level_four[rail][13:0];
      partial_carry[rail] <= level_four[rail][27:14];
    end
  end

  // ROUND AND SATURATE
  // The two rows add up to S + 1, which lies within 14 bits, so halving it rounds half up.
  logic [13:0] total [4];
  logic [9:0]  limited [4];

  always_comb begin
    for (int rail = 0; rail < 4; rail++) begin
      total[rail] = partial_sum[rail] + partial_carry[rail];
      if (total[rail][13:10] == 4'b0000 || total[rail][13:10] == 4'b1111) begin
        limited[rail] = total[rail][10:1];
      end else begin
        limited[rail] = total[rail][13] ? 10'h200 : 10'h1ff;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 4; rail++) begin
      filtered[10*rail +: 10] <= limited[rail];
    end
  end

endmodule
