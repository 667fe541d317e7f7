// Core-side register file with shadow settings, commit and event counters.
module utx_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [11:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic         acc_err,
  output logic         mem_req,
  output logic [1:0]   mem_sel,
  output logic         mem_write,
  output logic [7:0]   mem_addr,
  output logic [31:0]  mem_wdata,
  input  logic         mem_ack,
  input  logic [31:0]  mem_rdata,
  output logic [7:0]   shadow_preamble_words,
  output logic [5:0]   shadow_ramp_words,
  output logic [11:0]  shadow_pilot_period,
  output logic [6:0]   shadow_tx_gain,
  output logic [23:0]  shadow_freq_trim,
  output logic [23:0]  shadow_nco_preset,
  output logic [159:0] shadow_coef,
  output logic         commit_pending,
  input  logic         commit_done,
  input  logic         status_synced,
  input  logic         status_burst_active,
  input  logic         status_armed,
  input  logic [2:0]   status_queued,
  input  logic [19:0]  status_time,
  input  logic         event_drop_late,
  input  logic         event_drop_overlap,
  input  logic         event_drop_unsynced,
  input  logic         event_underrun,
  input  logic         event_burst
);

  // Default taps, h[15] first
  localparam logic [159:0] COEF_RESET = {
    10'h005, 10'h3E9, 10'h003, 10'h033, 10'h3E2, 10'h394, 10'h081, 10'h1FF,
    10'h1FF, 10'h081, 10'h394, 10'h3E2, 10'h033, 10'h003, 10'h3E9, 10'h005
  };

  // ADDRESS DECODE

  logic       memory_access;
  logic       select_status;
  logic       select_commit;
  logic       select_time;
  logic [4:0] select_counter;   // 0x008 to 0x00C
  logic [5:0] select_setting;   // 0x010 to 0x015
  logic       select_coef;

  assign memory_access = (acc_addr[11:8] == 4'h1) || (acc_addr[11:8] == 4'h2) || (acc_addr[11:6] == 6'h0C);

  // The address is held from acc_req on, so the decode is registered without an enable
  always_ff @(posedge clk) begin
    select_status <= (acc_addr == 12'h004);
    select_commit <= (acc_addr == 12'h005);
    select_time <= (acc_addr == 12'h006);
    for (int index = 0; index < 5; index++) begin
      select_counter[index] <= (acc_addr == 12'h008 + 12'(index));
    end
    for (int index = 0; index < 6; index++) begin
      select_setting[index] <= (acc_addr == 12'h010 + 12'(index));
    end
    select_coef <= (acc_addr[11:4] == 8'h02);
  end

  // ACCESS CONTROL

  logic        perform;          // register access in its second cycle
  logic        read_only;
  logic        shadow;
  logic        refused;
  logic        write_enable;
  logic        commit_write;
  logic [5:0]  setting_write;
  logic [15:0] coef_write;
  logic [31:0] read_value;

  assign read_only = select_status || select_time || (select_counter != '0);
  assign shadow = (select_setting != '0) || select_coef;
  assign refused = !(read_only || shadow || select_commit) || (acc_write && read_only) || (acc_write && shadow && commit_pending);
  assign write_enable = perform && acc_write && !refused;
  assign commit_write = write_enable && select_commit;
  assign setting_write = {6{write_enable}} & select_setting;
  assign coef_write = {16{write_enable && select_coef}} & (16'd1 << acc_addr[3:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perform <= 1'b0;
      mem_req <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      perform <= acc_req && !memory_access;
      if (acc_req && memory_access) begin
        mem_req <= 1'b1;
      end else if (mem_ack) begin
        mem_req <= 1'b0;
      end
      acc_done <= perform || mem_ack;
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      acc_err <= refused;
      acc_rdata <= acc_write ? 32'd0 : read_value;
    end else if (mem_ack) begin
      acc_err <= 1'b0;
      acc_rdata <= acc_write ? 32'd0 : mem_rdata;
    end
  end

  // MEMORY REQUEST

  // 0x1xx pattern X, 0x2xx pattern Y, 0x300 to 0x33F ramp
  assign mem_sel = {acc_addr[9] && acc_addr[8], acc_addr[9] && !acc_addr[8]};
  assign mem_write = acc_write;
  assign mem_addr = acc_addr[7:0];
  assign mem_wdata = acc_wdata;

  // COMMIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_done) begin
      commit_pending <= 1'b0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
    end
  end

  // EVENT COUNTERS

  logic [4:0]  events;
  logic [15:0] event_count [5];
  logic [15:0] counter_value;

  assign events = {event_burst, event_underrun, event_drop_unsynced, event_drop_overlap, event_drop_late};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      if (!rst_n) begin
        event_count[index] <= '0;
      end else if (events[index]) begin
        event_count[index] <= event_count[index] + 16'd1;
      end
    end
  end

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < 5; index++) begin
      counter_value = counter_value | ({16{select_counter[index]}} & event_count[index]);
    end
  end

  // SHADOW SETTINGS

  logic preamble_clk;
  logic ramp_clk;
  logic pilot_clk;
  logic gain_clk;
  logic trim_clk;
  logic preset_clk;

  utx_clock_gate u_gate_preamble (
    .clk         (clk),
    .enable      (setting_write[0] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (preamble_clk)
  );

  always_ff @(posedge preamble_clk) begin
    if (!rst_n) begin
      shadow_preamble_words <= 8'd16;
    end else begin
      shadow_preamble_words <= acc_wdata[7:0];
    end
  end

  utx_clock_gate u_gate_ramp (
    .clk         (clk),
    .enable      (setting_write[1] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  always_ff @(posedge ramp_clk) begin
    if (!rst_n) begin
      shadow_ramp_words <= 6'd4;
    end else begin
      shadow_ramp_words <= acc_wdata[5:0];
    end
  end

  utx_clock_gate u_gate_pilot (
    .clk         (clk),
    .enable      (setting_write[2] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    if (!rst_n) begin
      shadow_pilot_period <= 12'd0;
    end else begin
      shadow_pilot_period <= acc_wdata[11:0];
    end
  end

  utx_clock_gate u_gate_gain (
    .clk         (clk),
    .enable      (setting_write[3] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n) begin
      shadow_tx_gain <= 7'd127;
    end else begin
      shadow_tx_gain <= acc_wdata[6:0];
    end
  end

  utx_clock_gate u_gate_trim (
    .clk         (clk),
    .enable      (setting_write[4] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (trim_clk)
  );

  always_ff @(posedge trim_clk) begin
    if (!rst_n) begin
      shadow_freq_trim <= 24'd0;
    end else begin
      shadow_freq_trim <= acc_wdata[23:0];
    end
  end

  utx_clock_gate u_gate_preset (
    .clk         (clk),
    .enable      (setting_write[5] || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (preset_clk)
  );

  always_ff @(posedge preset_clk) begin
    if (!rst_n) begin
      shadow_nco_preset <= 24'd0;
    end else begin
      shadow_nco_preset <= acc_wdata[23:0];
    end
  end

  // SHADOW COEFFICIENTS

  for (genvar tap = 0; tap < 16; tap++) begin : g_coef
    logic       tap_clk;
    logic [9:0] coef;

    utx_clock_gate u_gate (
      .clk         (clk),
      .enable      (coef_write[tap] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      if (!rst_n) begin
        coef <= COEF_RESET[10*tap +: 10];
      end else begin
        coef <= acc_wdata[9:0];
      end
    end

    assign shadow_coef[10*tap +: 10] = coef;
  end

  // READ MUX

  logic [31:0] status_word;
  logic [9:0]  coef_value;

  assign status_word = {25'd0, status_queued, status_armed, status_burst_active, status_synced, commit_pending};
  assign coef_value = shadow_coef[10*acc_addr[3:0] +: 10];

  assign read_value = ({32{select_status}} & status_word)
                    | ({32{select_commit}} & 32'(commit_pending))
                    | ({32{select_time}} & 32'(status_time))
                    | 32'(counter_value)
                    | ({32{select_setting[0]}} & 32'(shadow_preamble_words))
                    | ({32{select_setting[1]}} & 32'(shadow_ramp_words))
                    | ({32{select_setting[2]}} & 32'(shadow_pilot_period))
                    | ({32{select_setting[3]}} & 32'(shadow_tx_gain))
                    | ({32{select_setting[4]}} & 32'(shadow_freq_trim))
                    | ({32{select_setting[5]}} & 32'(shadow_nco_preset))
                    | ({32{select_coef}} & 32'(coef_value));

endmodule
