// Gray QPSK mapping into the filter's symbol window, and the active coefficient bank.
module utx_mapper #(
  parameter int SYMBOLS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [2*SYMBOLS-1:0]     bits_x,        // symbol j: I bit at 2j, Q bit at 2j+1
  input  logic [2*SYMBOLS-1:0]     bits_y,
  input  logic                     valid,
  input  logic                     first,
  input  logic                     load_taps,     // first cycle of a burst that applies the shadow taps
  input  logic [159:0]             shadow_coef,
  output logic [SYMBOLS+6:0]       nonzero,       // window, oldest symbol first
  output logic [4*(SYMBOLS+7)-1:0] negative,      // rails XI, XQ, YI, YQ
  output logic [159:0]             taps
);

  localparam int WINDOW = SYMBOLS + 7;

  // Reset taps: 5, -23, 3, 51, -30, -108, 129, 511, 511, 129, -108, -30, 51, 3, -23, 5
  localparam logic [159:0] DEFAULT_TAPS = {
    10'h005, 10'h3e9, 10'h003, 10'h033, 10'h3e2, 10'h394, 10'h081, 10'h1ff,
    10'h1ff, 10'h081, 10'h394, 10'h3e2, 10'h033, 10'h003, 10'h3e9, 10'h005
  };

  // SYMBOL WINDOW
  // The older symbols are cleared at the first cycle of a burst, so no symbol of
  // an earlier burst reaches the filter.
  logic [SYMBOLS-1:0] current [4];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      current[0][j] = bits_x[2*j];
      current[1][j] = bits_x[2*j+1];
      current[2][j] = bits_y[2*j];
      current[3][j] = bits_y[2*j+1];
    end
  end

  always_ff @(posedge clk) begin
    nonzero <= {{SYMBOLS{valid}}, first ? 7'd0 : nonzero[WINDOW-1 -: 7]};
    for (int rail = 0; rail < 4; rail++) begin
      negative[WINDOW*rail +: WINDOW] <= {current[rail], negative[WINDOW*rail+SYMBOLS +: 7]};
    end
  end

  // ACTIVE COEFFICIENT BANK
  logic bank_clk;

  utx_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (load_taps | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      taps <= DEFAULT_TAPS;
    end else begin
      taps <= shadow_coef;
    end
  end

endmodule
