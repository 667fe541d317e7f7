// Register port crossing between the configuration and core clocks.
module utx_cdc (
  input  logic        clk_cfg,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  localparam logic [31:0] BLOCK_ID = 32'h5155_5458;

  // Configuration side state
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        config_down;
  logic        config_saw_down;

  // Core side state
  logic        response_toggle;
  logic [31:0] response_rdata;
  logic        response_err;
  logic        core_down;
  logic        core_saw_down;

  // CONFIGURATION SIDE

  logic response_sync;
  logic response_late;           // one stage behind, so a core down flag always arrives first
  logic core_down_sync;
  logic core_saw_down_sync;
  logic response_seen;
  logic pending;                 // request sent, response not yet taken
  logic hold_after_reset;
  logic link_up;
  logic start;
  logic local_access;
  logic send;
  logic refuse;
  logic response_taken;
  logic abort;

  utx_sync #(.WIDTH(3)) u_core_to_cfg (
    .clk   (clk_cfg),
    .rst_n (cfg_rst_n),
    .d     ({response_toggle, core_down, core_saw_down}),
    .q     ({response_sync, core_down_sync, core_saw_down_sync})
  );

  assign link_up = !config_down && !config_saw_down && !core_down_sync && !core_saw_down_sync;
  assign start = cfg_req && !cfg_ack && !pending;
  assign local_access = (cfg_addr[11:1] == 11'd0);
  assign send = start && !local_access && link_up;
  assign refuse = start && !local_access && !link_up && !hold_after_reset;
  assign response_taken = pending && !core_down_sync && (response_late != response_seen);
  assign abort = pending && core_down_sync;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      response_late <= 1'b0;
    end else begin
      response_late <= response_sync;
    end
  end

  // Link flags
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      config_down <= 1'b1;
      config_saw_down <= 1'b0;
      hold_after_reset <= 1'b1;
    end else begin
      if (core_saw_down_sync) begin
        config_down <= 1'b0;
      end
      config_saw_down <= core_down_sync;
      if (link_up) begin
        hold_after_reset <= 1'b0;
      end
    end
  end

  // Toggles return to idle while the core is down
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      pending <= 1'b0;
    end else if (core_down_sync) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
      pending <= 1'b0;
    end else if (response_taken) begin
      response_seen <= response_late;
      pending <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (send) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // Acknowledge
  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end else if (abort) begin
      cfg_ack <= 1'b1;
      cfg_err <= 1'b1;
    end else if (response_taken) begin
      cfg_ack <= 1'b1;
      cfg_err <= response_err;
    end else if (start && local_access) begin
      cfg_ack <= 1'b1;
      cfg_err <= cfg_write;
    end else if (refuse) begin
      cfg_ack <= 1'b1;
      cfg_err <= 1'b1;
    end else begin
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n || abort || refuse) begin
      cfg_rdata <= '0;
    end else if (response_taken) begin
      cfg_rdata <= response_rdata;
    end else if (start && local_access) begin
      cfg_rdata <= cfg_write ? 32'd0 : (cfg_addr[0] ? 32'(link_up) : BLOCK_ID);
    end
  end

  // CORE SIDE

  logic request_sync;
  logic request_late;            // one stage behind, so a configuration down flag always arrives first
  logic config_down_sync;
  logic config_saw_down_sync;
  logic request_seen;
  logic busy;                    // access handed to the register file
  logic core_link_up;
  logic serve;
  logic clear_toggles;

  utx_sync #(.WIDTH(3)) u_cfg_to_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     ({request_toggle, config_down, config_saw_down}),
    .q     ({request_sync, config_down_sync, config_saw_down_sync})
  );

  assign core_link_up = !core_down && !core_saw_down && !config_down_sync && !config_saw_down_sync;
  assign serve = core_link_up && !busy && (request_late != request_seen);
  assign clear_toggles = config_down_sync && !busy;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_late <= 1'b0;
    end else begin
      request_late <= request_sync;
    end
  end

  // Link flags
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
      core_saw_down <= 1'b0;
    end else begin
      if (config_saw_down_sync) begin
        core_down <= 1'b0;
      end
      if (!busy) begin
        core_saw_down <= config_down_sync;
      end
    end
  end

  // An access in flight finishes before the toggles return to idle
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
      busy <= 1'b0;
      acc_req <= 1'b0;
    end else begin
      if (clear_toggles) begin
        request_seen <= 1'b0;
      end else if (serve) begin
        request_seen <= request_late;
      end
      if (clear_toggles) begin
        response_toggle <= 1'b0;
      end else if (acc_done) begin
        response_toggle <= !response_toggle;
      end
      if (serve) begin
        busy <= 1'b1;
      end else if (acc_done) begin
        busy <= 1'b0;
      end
      acc_req <= serve;
    end
  end

  // Held buses are stable while their toggle passes the synchronizer
  always_ff @(posedge clk_core) begin
    if (serve) begin
      acc_write <= request_write;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (acc_done) begin
      response_rdata <= acc_rdata;
      response_err <= acc_err;
    end
  end

endmodule
