// Complex rotation of one polarization's sample by the gain-scaled cosine and sine.
module utx_rotator (
  input  logic               clk,
  input  logic signed [9:0]  in_i,
  input  logic signed [9:0]  in_q,
  input  logic signed [7:0]  cosine,
  input  logic signed [7:0]  sine,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q
);

  // HALF PRODUCTS
  // Each 10x8 product is split on the coefficient's nibbles, the high nibble signed
  // and the low one unsigned, so that a stage holds a 10x4 multiply.
  logic signed [4:0] cosine_low;
  logic signed [4:0] sine_low;
  logic signed [3:0] cosine_high;
  logic signed [3:0] sine_high;

  assign cosine_low = signed'({1'b0, cosine[3:0]});
  assign sine_low = signed'({1'b0, sine[3:0]});
  assign cosine_high = cosine[7:4];
  assign sine_high = sine[7:4];

  logic signed [13:0] i_cos_low, i_cos_high;
  logic signed [13:0] q_sin_low, q_sin_high;
  logic signed [13:0] q_cos_low, q_cos_high;
  logic signed [13:0] i_sin_low, i_sin_high;

  always_ff @(posedge clk) begin
    i_cos_low <= in_i * cosine_low;
    i_cos_high <= in_i * cosine_high;
    q_sin_low <= in_q * sine_low;
    q_sin_high <= in_q * sine_high;
    q_cos_low <= in_q * cosine_low;
    q_cos_high <= in_q * cosine_high;
    i_sin_low <= in_i * sine_low;
    i_sin_high <= in_i * sine_high;
  end

  // PRODUCTS
  logic signed [17:0] i_cos, q_sin, q_cos, i_sin;

  always_ff @(posedge clk) begin
    i_cos <= (18'(i_cos_high) <<< 4) + 18'(i_cos_low);
    q_sin <= (18'(q_sin_high) <<< 4) + 18'(q_sin_low);
    q_cos <= (18'(q_cos_high) <<< 4) + 18'(q_cos_low);
    i_sin <= (18'(i_sin_high) <<< 4) + 18'(i_sin_low);
  end

  // ROTATION BY EXP(+J PHI)
  always_ff @(posedge clk) begin
    out_i <= i_cos - q_sin;
    out_q <= q_cos + i_sin;
  end

endmodule
