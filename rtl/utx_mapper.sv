// Gray QPSK mapping into the symbol window of one lane slice.
module utx_mapper #(
  parameter int SYMBOLS = 4,
  parameter int OFFSET = 0                   // first window symbol of the lane
) (
  input  logic                 clk,
  input  logic [2*SYMBOLS-1:0] bits_x,       // symbol j: I bit at 2j, Q bit at 2j+1
  input  logic [2*SYMBOLS-1:0] bits_y,
  input  logic                 valid,
  input  logic                 first,
  output logic [7:0]           nonzero,      // the lane's eight symbols, oldest first
  output logic [31:0]          negative      // rails XI, XQ, YI, YQ
);

  // The lane sees symbols OFFSET to OFFSET + 7 of the common window of SYMBOLS + 7. It
  // keeps those and the newer ones that shift down into its part in the next cycle.
  localparam int KEPT = 7 - OFFSET;
  localparam int DEPTH = SYMBOLS + KEPT;

  // GRAY MAPPING
  logic [SYMBOLS-1:0] current [4];

  always_comb begin
    for (int j = 0; j < SYMBOLS; j++) begin
      current[0][j] = bits_x[2*j];
      current[1][j] = bits_x[2*j+1];
      current[2][j] = bits_y[2*j];
      current[3][j] = bits_y[2*j+1];
    end
  end

  // SYMBOL WINDOW
  // The older symbols are cleared at the first cycle of a burst, so no symbol of
  // an earlier burst reaches the filter.
  logic [DEPTH-1:0] nonzero_window;
  logic [DEPTH-1:0] negative_window [4];

  always_ff @(posedge clk) begin
    nonzero_window <= {{SYMBOLS{valid}}, first ? KEPT'(0) : nonzero_window[DEPTH-1 -: KEPT]};
    for (int rail = 0; rail < 4; rail++) begin
      negative_window[rail] <= {current[rail], negative_window[rail][DEPTH-1 -: KEPT]};
    end
  end

  always_comb begin
    nonzero = nonzero_window[7:0];
    for (int rail = 0; rail < 4; rail++) begin
      negative[8*rail +: 8] = negative_window[rail][7:0];
    end
  end

endmodule
