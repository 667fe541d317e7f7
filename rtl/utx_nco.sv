// Phase accumulator with preset, its step and lane offsets, and the frequency input register.
module utx_nco #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [23:0]        freq_word,
  input  logic               freq_valid,
  input  logic [23:0]        shadow_freq_trim,
  input  logic [23:0]        shadow_nco_preset,
  input  logic               start,        // first cycle of a burst in the sequencer
  input  logic               apply,        // the burst applies the shadow settings
  input  logic               run,          // burst cycle in the sequencer
  output logic [8*LANES-1:0] phase,        // top phase bits of lane k at [8k+7:8k], less the carry
  output logic [LANES-1:0]   phase_carry   // carry into the top phase bits of lane k
);

  // FREQUENCY INPUT
  logic [23:0] received;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received <= '0;
    end else if (freq_valid) begin
      received <= freq_word;
    end
  end

  // ACTIVE TRIM AND PRESET
  logic [23:0] active_trim;
  logic [23:0] active_preset;
  logic        load_settings;

  assign load_settings = start & apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_trim <= '0;
      active_preset <= '0;
    end else if (load_settings) begin
      active_trim <= shadow_freq_trim;
      active_preset <= shadow_nco_preset;
    end
  end

  // EFFECTIVE FREQUENCY
  // The sum with the shadow trim is kept beside the active one, and is selected in
  // the two cycles after a commit is applied, until the active sum has caught up.
  logic [23:0] frequency_active;
  logic [23:0] frequency_shadow;
  logic        shadow_hold;
  logic        use_shadow;

  always_ff @(posedge clk) begin
    frequency_active <= received + active_trim;
    frequency_shadow <= received + shadow_freq_trim;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_hold <= 1'b0;
    end else begin
      shadow_hold <= load_settings;
    end
  end

  assign use_shadow = load_settings | shadow_hold;

  // STEP AND LANE OFFSETS
  // Both sums are multiplied before the select, so that the start strobe, which arrives
  // late, passes through the select alone.
  logic [23:0] step;
  logic [23:0] offset [LANES];

  function automatic logic [23:0] multiple(input logic [23:0] factor, input logic select,
                                           input logic [23:0] shadow, input logic [23:0] active);
    logic [23:0] shadow_multiple;
    logic [23:0] active_multiple;
    shadow_multiple = factor * shadow;
    active_multiple = factor * active;
    return select ? shadow_multiple : active_multiple;
  endfunction

  always_ff @(posedge clk) begin
    step <= multiple(24'(LANES), use_shadow, frequency_shadow, frequency_active);
    for (int k = 0; k < LANES; k++) begin
      offset[k] <= multiple(24'(k), use_shadow, frequency_shadow, frequency_active);
    end
  end

  // ACCUMULATOR
  logic nco_clk;
  logic phase_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_run <= 1'b0;
    end else begin
      phase_run <= run;
    end
  end

  utx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (run | phase_run | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (nco_clk)
  );

  logic [23:0] preset;
  logic [23:0] accumulator;

  assign preset = apply ? shadow_nco_preset : active_preset;

  always_ff @(posedge nco_clk) begin
    accumulator <= start ? preset : accumulator + step;
  end

  // LANE PHASES
  // Only the top eight phase bits are used. They are registered without the carry from
  // the low sixteen bits, which goes beside them, and each slice adds it after the broadcast.
  logic [16:0] low_sum [LANES];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      low_sum[k] = 17'(accumulator[15:0]) + 17'(offset[k][15:0]);
    end
  end

  always_ff @(posedge nco_clk) begin
    for (int k = 0; k < LANES; k++) begin
      phase[8*k +: 8] <= accumulator[23:16] + offset[k][23:16];
      phase_carry[k] <= low_sum[k][16];
    end
  end

endmodule
