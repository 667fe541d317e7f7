// One sample lane of both polarizations, from the phase and symbol window to the DAC codes.
module utx_lane_slice #(
  parameter int SYMBOLS = 4,
  parameter int LANE = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     valid,          // burst cycle at the phase input
  input  logic [7:0]               phase,          // top phase bits, less the carry
  input  logic                     phase_carry,
  input  logic [6:0]               gain,
  input  logic [2*SYMBOLS-1:0]     symbols_x,      // symbol j: I bit at 2j, Q bit at 2j+1
  input  logic [2*SYMBOLS-1:0]     symbols_y,
  input  logic                     symbols_valid,
  input  logic                     symbols_first,
  input  logic                     load_taps,      // first cycle of a burst that applies the shadow taps
  input  logic [159:0]             shadow_coef,    // h[i] at [10i+9:10i]
  output logic [7:0]               dac_xi,
  output logic [7:0]               dac_xq,
  output logic [7:0]               dac_yi,
  output logic [7:0]               dac_yq
);

  // CLOCK GATE
  // The line of valid flags spans the slice from the phase register to the DAC
  // register, so the gate closes only after a zero code has been loaded there.
  logic       gated_clk;
  logic [12:4] valid_line;
  logic       slice_enable;

  assign slice_enable = valid | (|valid_line) | !rst_n;

  utx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (slice_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[11:4], valid};
    end
  end

  // SINE TABLE
  // T[i] = round(127 sin((i + 0.5) pi / 128)), entry i at [7i+6:7i]
  localparam logic [447:0] SINE_TABLE = {
    7'd127, 7'd127, 7'd127, 7'd127, 7'd126, 7'd126, 7'd125, 7'd125,
    7'd124, 7'd124, 7'd123, 7'd122, 7'd121, 7'd120, 7'd119, 7'd118,
    7'd117, 7'd115, 7'd114, 7'd113, 7'd111, 7'd110, 7'd108, 7'd106,
    7'd105, 7'd103, 7'd101, 7'd99,  7'd97,  7'd95,  7'd93,  7'd91,
    7'd89,  7'd86,  7'd84,  7'd82,  7'd79,  7'd77,  7'd74,  7'd72,
    7'd69,  7'd67,  7'd64,  7'd61,  7'd58,  7'd56,  7'd53,  7'd50,
    7'd47,  7'd44,  7'd41,  7'd38,  7'd35,  7'd32,  7'd29,  7'd26,
    7'd23,  7'd20,  7'd17,  7'd14,  7'd11,  7'd8,   7'd5,   7'd2
  };

  // PHASE AND TABLE LOOKUP
  logic [7:0] phase_stage;
  logic [5:0] sine_index;
  logic [5:0] cosine_index;
  logic [6:0] sine_magnitude;
  logic [6:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  assign sine_index = phase_stage[5:0] ^ {6{phase_stage[6]}};
  assign cosine_index = ~sine_index;

  always_ff @(posedge gated_clk) begin
    phase_stage <= phase + 8'(phase_carry);
    sine_magnitude <= SINE_TABLE[7*sine_index +: 7];
    cosine_magnitude <= SINE_TABLE[7*cosine_index +: 7];
    sine_negative <= phase_stage[7];
    cosine_negative <= phase_stage[7] ^ phase_stage[6];
  end

  // GAIN PRODUCT
  logic [6:0]  gain_stage;
  logic [10:0] cosine_low;
  logic [9:0]  cosine_high;
  logic [10:0] sine_low;
  logic [9:0]  sine_high;
  logic        cosine_sign;
  logic        sine_sign;

  always_ff @(posedge gated_clk) begin
    gain_stage <= gain;
    cosine_low <= cosine_magnitude * gain_stage[3:0];
    cosine_high <= cosine_magnitude * gain_stage[6:4];
    sine_low <= sine_magnitude * gain_stage[3:0];
    sine_high <= sine_magnitude * gain_stage[6:4];
    cosine_sign <= cosine_negative;
    sine_sign <= sine_negative;
  end

  // COEFFICIENT DIGITS
  // The rotator takes each coefficient as radix-4 Booth digits. The digits of the rounded
  // magnitude are formed and the sign inverts every digit, so no negation is needed.
  function automatic logic [11:0] booth_digits(input logic [6:0] level, input logic negate);
    logic [8:0]  bits;
    logic [11:0] digits;
    bits = {1'b0, level, 1'b0};
    for (int j = 0; j < 4; j++) begin
      digits[3*j] = bits[2*j+1] ^ bits[2*j];
      digits[3*j+1] = (bits[2*j+2] & !bits[2*j+1] & !bits[2*j]) | (!bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      digits[3*j+2] = bits[2*j+2] ^ negate;
    end
    return digits;
  endfunction

  logic [6:0]  cosine_level;
  logic [6:0]  sine_level;
  logic [11:0] cosine;
  logic [11:0] sine;

  assign cosine_level = 7'((14'(cosine_low) + {cosine_high, 4'd0} + 14'd64) >> 7);
  assign sine_level = 7'((14'(sine_low) + {sine_high, 4'd0} + 14'd64) >> 7);

  always_ff @(posedge gated_clk) begin
    cosine <= booth_digits(cosine_level, cosine_sign);
    sine <= booth_digits(sine_level, sine_sign);
  end

  // SYMBOL WINDOW
  // Every slice keeps its own copy of the window and of the taps, so that the filter's
  // paths stay within the slice and only register-to-register paths cross the block.
  logic [7:0]  nonzero;
  logic [31:0] negative;

  utx_mapper #(
    .SYMBOLS (SYMBOLS),
    .OFFSET  (LANE / 2)
  ) u_mapper (
    .clk      (gated_clk),
    .bits_x   (symbols_x),
    .bits_y   (symbols_y),
    .valid    (symbols_valid),
    .first    (symbols_first),
    .nonzero  (nonzero),
    .negative (negative)
  );

  // ACTIVE TAPS
  // Lane k pairs symbol j of its window with tap h[2(7 - j) + k mod 2].
  // Reset taps: 5, -23, 3, 51, -30, -108, 129, 511, 511, 129, -108, -30, 51, 3, -23, 5
  localparam logic [159:0] DEFAULT_COEF = {
    10'h005, 10'h3e9, 10'h003, 10'h033, 10'h3e2, 10'h394, 10'h081, 10'h1ff,
    10'h1ff, 10'h081, 10'h394, 10'h3e2, 10'h033, 10'h003, 10'h3e9, 10'h005
  };

  function automatic logic [79:0] lane_taps(input logic [159:0] coefficients);
    logic [79:0] selected;
    for (int j = 0; j < 8; j++) begin
      selected[10*j +: 10] = coefficients[10*(2*(7-j)+LANE%2) +: 10];
    end
    return selected;
  endfunction

  logic        bank_clk;
  logic [79:0] taps;

  utx_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load_taps | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      taps <= lane_taps(DEFAULT_COEF);
    end else begin
      taps <= lane_taps(shadow_coef);
    end
  end

  // SHAPING FILTER
  logic [39:0] filtered;

  utx_rrc_filter u_filter (
    .clk      (gated_clk),
    .nonzero  (nonzero),
    .negative (negative),
    .taps     (taps),
    .filtered (filtered)
  );

  // ROTATORS
  logic [71:0] products;

  utx_rotator u_rotator_x (
    .clk    (gated_clk),
    .in_i   (filtered[9:0]),
    .in_q   (filtered[19:10]),
    .cosine (cosine),
    .sine   (sine),
    .out_i  (products[17:0]),
    .out_q  (products[35:18])
  );

  utx_rotator u_rotator_y (
    .clk    (gated_clk),
    .in_i   (filtered[29:20]),
    .in_q   (filtered[39:30]),
    .cosine (cosine),
    .sine   (sine),
    .out_i  (products[53:36]),
    .out_q  (products[71:54])
  );

  // FORMATTER
  logic [31:0] codes;

  utx_formatter u_formatter (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .valid    (valid_line[11]),
    .products (products),
    .codes    (codes)
  );

  assign dac_xi = codes[7:0];
  assign dac_xq = codes[15:8];
  assign dac_yi = codes[23:16];
  assign dac_yq = codes[31:24];

endmodule
