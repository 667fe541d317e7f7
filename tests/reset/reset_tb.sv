`timescale 1ps/100fs

module reset_tb;

  // The level's design JSON defines UTX_LANES and UTX_TOP, and the build stops on either of
  // them undefined.
  localparam int LANES = `UTX_LANES;
  localparam int RAIL_BITS = 8 * LANES;
  localparam real CORE_HALF_PS = 470.5;
  localparam real CFG_HALF_PS = 4000.0;
  localparam real CFG_PHASE_PS = 1733.3;     // first clk_cfg edge, away from every clk_core edge
  localparam int JUDGED_EDGES = 2;           // edges of its own clock into a reset before a domain is judged
  localparam int SHOWN_MISSES = 20;

  // PORTS
  // State starts unknown. Data inputs stay unknown while their valid or request is low, so
  // that an idle port is seen to ignore them.
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
  logic [15:0] fec_data = 'x;
  logic fec_valid = 1'b0;
  wire fec_ready;
  logic [31:0] grant_data = 'x;
  logic grant_valid = 1'b0;
  wire grant_ready;
  logic [23:0] freq_word = 'x;
  logic freq_valid = 1'b0;
  wire [RAIL_BITS-1:0] dac_xi;
  wire [RAIL_BITS-1:0] dac_xq;
  wire [RAIL_BITS-1:0] dac_yi;
  wire [RAIL_BITS-1:0] dac_yq;
  wire dac_burst;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'bx;
  logic [11:0] cfg_addr = 'x;
  logic [31:0] cfg_wdata = 'x;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire cfg_err;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  `UTX_TOP dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .fec_data    (fec_data),
    .fec_valid   (fec_valid),
    .fec_ready   (fec_ready),
    .grant_data  (grant_data),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .freq_word   (freq_word),
    .freq_valid  (freq_valid),
    .dac_xi      (dac_xi),
    .dac_xq      (dac_xq),
    .dac_yi      (dac_yi),
    .dac_yq      (dac_yq),
    .dac_burst   (dac_burst),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .cfg_err     (cfg_err),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    forever begin
      #(CORE_HALF_PS) clk_core = ~clk_core;
    end
  end

  initial begin
    #(CFG_PHASE_PS);
    forever begin
      clk_cfg = ~clk_cfg;
      #(CFG_HALF_PS);
    end
  end

  // MISSES
  int misses = 0;
  int core_checks = 0;
  int cfg_checks = 0;
  string phase = "power-up";

  function automatic void miss(input string text);
    misses++;
    if (misses <= SHOWN_MISSES) begin
      $display("MISS %0t %s: %s", $realtime, phase, text);
    end
  endfunction

  // Unknown bits fail as well as a wrong value.
  function automatic void expect_value(input string name, input logic [RAIL_BITS-1:0] value,
                                       input logic [RAIL_BITS-1:0] wanted);
    if ($isunknown(value)) begin
      miss($sformatf("%s is unknown (%h)", name, value));
    end else if (value !== wanted) begin
      miss($sformatf("%s is %h, expected %h", name, value, wanted));
    end
  endfunction

  function automatic void expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      miss($sformatf("%s is unknown (%h)", name, value));
    end
  endfunction

  // CORE DOMAIN OUTPUTS
  // No grant is ever given, so the DAC port must stay at zero codes with dac_burst low in and
  // out of reset. fec_ready and grant_ready are low in reset and known after it.
  bit core_judged = 1'b0;
  int core_edges_in_reset = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_edges_in_reset++;
      if (core_edges_in_reset >= JUDGED_EDGES) begin
        core_judged = 1'b1;
      end
    end else begin
      core_edges_in_reset = 0;
    end
  end

  always @(negedge clk_core) begin
    if (core_judged) begin
      core_checks++;
      expect_value("dac_burst", RAIL_BITS'(dac_burst), '0);
      expect_value("dac_xi", dac_xi, '0);
      expect_value("dac_xq", dac_xq, '0);
      expect_value("dac_yi", dac_yi, '0);
      expect_value("dac_yq", dac_yq, '0);
      if (!rst_core_n && core_edges_in_reset >= JUDGED_EDGES) begin
        expect_value("fec_ready", RAIL_BITS'(fec_ready), '0);
        expect_value("grant_ready", RAIL_BITS'(grant_ready), '0);
      end else begin
        expect_known("fec_ready", 32'(fec_ready));
        expect_known("grant_ready", 32'(grant_ready));
      end
    end
  end

  // CONFIGURATION DOMAIN OUTPUTS
  // No access is ever requested, so cfg_ack stays low. cfg_err and cfg_rdata must be known.
  bit cfg_judged = 1'b0;
  int cfg_edges_in_reset = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_edges_in_reset++;
      if (cfg_edges_in_reset >= JUDGED_EDGES) begin
        cfg_judged = 1'b1;
      end
    end else begin
      cfg_edges_in_reset = 0;
    end
  end

  always @(negedge clk_cfg) begin
    if (cfg_judged) begin
      cfg_checks++;
      expect_value("cfg_ack", RAIL_BITS'(cfg_ack), '0);
      expect_known("cfg_err", 32'(cfg_err));
      expect_known("cfg_rdata", cfg_rdata);
    end
  end

  // SEQUENCE
  // Resets are asserted and released off every clock edge, as an asynchronous source would.
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    $timeformat(-12, 1, " ps", 0);
    $display("INFO unknown state, clocks running, resets high");
    core_cycles(20);
    @(negedge clk_core);
    $display("INFO before reset: dac_burst %b, fec_ready %b, grant_ready %b, cfg_ack %b, cfg_err %b, dac_xi %h",
             dac_burst, fec_ready, grant_ready, cfg_ack, cfg_err, dac_xi);
    if (!$isunknown({dac_burst, dac_xi, dac_xq, dac_yi, dac_yq, fec_ready, grant_ready, cfg_ack, cfg_err})) begin
      miss("every output was known before the first reset, so the run did not start unknown");
    end

    phase = "both resets";
    #(313.0) rst_core_n = 1'b0;
    #(2711.0) rst_cfg_n = 1'b0;
    core_cycles(48);
    #(127.0) rst_core_n = 1'b1;
    #(5051.0) rst_cfg_n = 1'b1;
    $display("INFO both resets released at %0t", $realtime);

    phase = "after both resets";
    core_cycles(300);
    if (!core_judged || !cfg_judged) begin
      miss("a domain was never judged in reset");
    end

    // A pulse under two core cycles, which the synchronizer must stretch into a whole reset.
    phase = "core reset alone";
    #(211.0) rst_core_n = 1'b0;
    #(1390.0) rst_core_n = 1'b1;
    phase = "after core reset";
    core_cycles(100);

    phase = "long core reset";
    #(97.0) rst_core_n = 1'b0;
    core_cycles(12);
    #(301.0) rst_core_n = 1'b1;
    phase = "after long core reset";
    core_cycles(100);

    phase = "configuration reset alone";
    #(445.0) rst_cfg_n = 1'b0;
    #(3.0 * 2.0 * CFG_HALF_PS) rst_cfg_n = 1'b1;
    phase = "after configuration reset";
    core_cycles(250);

    $display("INFO %0d core and %0d configuration cycles judged", core_checks, cfg_checks);
    if (misses > SHOWN_MISSES) begin
      $display("INFO %0d further misses not shown", misses - SHOWN_MISSES);
    end
    if (misses == 0 && core_checks > 0 && cfg_checks > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL %0d", misses);
    end
    $finish;
  end

endmodule
