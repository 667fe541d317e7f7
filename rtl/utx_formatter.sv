// Rounding, saturation and the DAC port register of one lane's four rails.
module utx_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,      // burst sample in the code register
  input  logic [71:0] products,   // rail r at [18r+17:18r]
  output logic [31:0] codes       // rail r at [8r+7:8r]
);

  // ROUND HALF TO EVEN AND SATURATE
  logic [17:0] product [4];
  logic        round_up [4];
  logic signed [9:0] rounded [4];
  logic [7:0]  limited [4];

  always_comb begin
    for (int rail = 0; rail < 4; rail++) begin
      product[rail] = products[18*rail +: 18];
      round_up[rail] = product[rail][8] & (product[rail][9] | (|product[rail][7:0]));
      rounded[rail] = 10'(signed'(product[rail][17:9])) + 10'(round_up[rail]);
      if (rounded[rail] > 10'sd127) begin
        limited[rail] = 8'h7f;
      end else if (rounded[rail] < -10'sd128) begin
        limited[rail] = 8'h80;
      end else begin
        limited[rail] = rounded[rail][7:0];
      end
    end
  end

  logic [31:0] code_stage;
  logic [31:0] code_spare;

  // The spare stage of the latency table, a repeater towards the DAC register
  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 4; rail++) begin
      code_stage[8*rail +: 8] <= limited[rail];
    end
    code_spare <= code_stage;
  end

  // DAC REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !valid) begin
      codes <= '0;
    end else begin
      codes <= code_spare;
    end
  end

endmodule
