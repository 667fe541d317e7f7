// Complex rotation of one polarization's sample by the gain-scaled cosine and sine.
module utx_rotator (
  input  logic              clk,
  input  logic signed [9:0] in_i,
  input  logic signed [9:0] in_q,
  input  logic [11:0]       cosine,   // radix-4 Booth digit j at [3j+2:3j] as {negative, two, one}
  input  logic [11:0]       sine,
  output logic [17:0]       out_i,
  output logic [17:0]       out_q
);

  // PARTIAL PRODUCTS
  // Digit j of a coefficient selects 0, X or 2X at weight 4^j. A negative digit inverts its
  // row, and the +1 that completes the inversion goes into bit 2j of the next row of the
  // same product, which is free. The +1s of both products' top digits share an extra row.
  function automatic logic [17:0] booth_row(input logic signed [9:0] value, input logic [2:0] digit,
                                            input int position);
    logic [17:0] magnitude;
    magnitude = digit[0] ? 18'(value) : (digit[1] ? 18'(value) << 1 : 18'd0);
    return (magnitude ^ {18{digit[2]}}) << (2 * position);
  endfunction

  logic [11:0] sine_negated;
  logic [8:0][17:0] rows_i;
  logic [8:0][17:0] rows_q;

  assign sine_negated = sine ^ 12'b100_100_100_100;

  function automatic logic [17:0] completion(input logic [11:0] digits, input int position);
    return (position == 0) ? 18'd0 : 18'(digits[3*position-1]) << (2 * position - 2);
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rows_i[j] = booth_row(in_i, cosine[3*j +: 3], j) | completion(cosine, j);
      rows_i[4+j] = booth_row(in_q, sine_negated[3*j +: 3], j) | completion(sine_negated, j);
      rows_q[j] = booth_row(in_q, cosine[3*j +: 3], j) | completion(cosine, j);
      rows_q[4+j] = booth_row(in_i, sine[3*j +: 3], j) | completion(sine, j);
    end
    rows_i[8] = {10'd0, cosine[11] & sine_negated[11], cosine[11] ^ sine_negated[11], 6'd0};
    rows_q[8] = {10'd0, cosine[11] & sine[11], cosine[11] ^ sine[11], 6'd0};
  end

  // CARRY-SAVE SUMS
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = {a[16:0] & b[16:0] | a[16:0] & c[16:0] | b[16:0] & c[16:0], 1'b0};
    return {carry, sum};
  endfunction

  function automatic logic [35:0] reduce(input logic [8:0][17:0] rows);
    logic [35:0] first [3];
    logic [35:0] second [2];
    logic [35:0] third;
    for (int k = 0; k < 3; k++) begin
      first[k] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    second[0] = compress(first[0][17:0], first[0][35:18], first[1][17:0]);
    second[1] = compress(first[1][35:18], first[2][17:0], first[2][35:18]);
    third = compress(second[0][17:0], second[0][35:18], second[1][17:0]);
    return compress(third[17:0], third[35:18], second[1][35:18]);
  endfunction

  logic [35:0] saved_i;
  logic [35:0] saved_q;

  always_ff @(posedge clk) begin
    saved_i <= reduce(rows_i);
    saved_q <= reduce(rows_q);
  end

  // ROTATION BY EXP(+J PHI)
  // I' = I c - Q s and Q' = Q c + I s, both within 18 bits.
  always_ff @(posedge clk) begin
    out_i <= saved_i[17:0] + saved_i[35:18];
    out_q <= saved_q[17:0] + saved_q[35:18];
  end

endmodule
