// Quercus-UTX upstream burst transmitter, dual-polarization QPSK to the DAC port.
module quercus_utx #(
  parameter int LANES = 6
) (
  input  logic               clk_core,
  input  logic               rst_core_n,
  input  logic [15:0]        fec_data,
  input  logic               fec_valid,
  output logic               fec_ready,
  input  logic [31:0]        grant_data,
  input  logic               grant_valid,
  output logic               grant_ready,
  input  logic [23:0]        freq_word,
  input  logic               freq_valid,
  output logic [8*LANES-1:0] dac_xi,
  output logic [8*LANES-1:0] dac_xq,
  output logic [8*LANES-1:0] dac_yi,
  output logic [8*LANES-1:0] dac_yq,
  output logic               dac_burst,
  input  logic               clk_cfg,
  input  logic               rst_cfg_n,
  input  logic               cfg_req,
  input  logic               cfg_write,
  input  logic [11:0]        cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,
  output logic               cfg_ack,
  output logic               cfg_err,
  input  logic               test_mode,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        scan_in,   // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        scan_out
);

  localparam int SYMBOLS = LANES / 2;

  assign scan_out = '0;

  // RESETS
  logic rst_n;
  logic cfg_rst_n;

  utx_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  utx_reset_sync u_cfg_reset (
    .clk         (clk_cfg),
    .rst_async_n (rst_cfg_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_rst_n)
  );

  // REGISTER PORT
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_err;

  utx_cdc u_cdc (
    .clk_cfg    (clk_cfg),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .cfg_err    (cfg_err),
    .clk_core   (clk_core),
    .core_rst_n (rst_n),
    .acc_req    (acc_req),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .acc_done   (acc_done),
    .acc_rdata  (acc_rdata),
    .acc_err    (acc_err)
  );

  logic         mem_req;
  logic [1:0]   mem_sel;
  logic         mem_write;
  logic [7:0]   mem_addr;
  logic [31:0]  mem_wdata;
  logic         mem_ack;
  logic [31:0]  mem_rdata;
  logic [7:0]   shadow_preamble_words;
  logic [5:0]   shadow_ramp_words;
  logic [11:0]  shadow_pilot_period;
  logic [6:0]   shadow_tx_gain;
  logic [23:0]  shadow_freq_trim;
  logic [23:0]  shadow_nco_preset;
  logic [159:0] shadow_coef;
  logic         commit_pending;
  logic         commit_done;
  logic         status_synced;
  logic         status_burst_active;
  logic         status_armed;
  logic [2:0]   status_queued;
  logic [19:0]  status_time;
  logic         event_drop_late;
  logic         event_drop_overlap;
  logic         event_drop_unsynced;
  logic         event_underrun;
  logic         event_burst;

  utx_regs u_regs (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .acc_req               (acc_req),
    .acc_write             (acc_write),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_done              (acc_done),
    .acc_rdata             (acc_rdata),
    .acc_err               (acc_err),
    .mem_req               (mem_req),
    .mem_sel               (mem_sel),
    .mem_write             (mem_write),
    .mem_addr              (mem_addr),
    .mem_wdata             (mem_wdata),
    .mem_ack               (mem_ack),
    .mem_rdata             (mem_rdata),
    .shadow_preamble_words (shadow_preamble_words),
    .shadow_ramp_words     (shadow_ramp_words),
    .shadow_pilot_period   (shadow_pilot_period),
    .shadow_tx_gain        (shadow_tx_gain),
    .shadow_freq_trim      (shadow_freq_trim),
    .shadow_nco_preset     (shadow_nco_preset),
    .shadow_coef           (shadow_coef),
    .commit_pending        (commit_pending),
    .commit_done           (commit_done),
    .status_synced         (status_synced),
    .status_burst_active   (status_burst_active),
    .status_armed          (status_armed),
    .status_queued         (status_queued),
    .status_time           (status_time),
    .event_drop_late       (event_drop_late),
    .event_drop_overlap    (event_drop_overlap),
    .event_drop_unsynced   (event_drop_unsynced),
    .event_underrun        (event_underrun),
    .event_burst           (event_burst)
  );

  // PAYLOAD FIFO
  logic        word_avail;
  logic        word_pop;
  logic [15:0] skip_words;
  logic        word_received;
  logic [63:0] word_data;
  logic        word_data_valid;

  utx_payload_fifo u_payload_fifo (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .fec_data        (fec_data),
    .fec_valid       (fec_valid),
    .fec_ready       (fec_ready),
    .word_received   (word_received),
    .word_avail      (word_avail),
    .word_pop        (word_pop),
    .skip_words      (skip_words),
    .word_data       (word_data),
    .word_data_valid (word_data_valid)
  );

  // FRAMER
  logic             burst_start;
  logic             burst_apply;
  logic             burst_run;
  logic [LANES-1:0] symbols_x;
  logic [LANES-1:0] symbols_y;
  logic             symbols_valid;
  logic             symbols_first;
  logic             symbols_load;
  logic [6:0]       gain;
  logic             slice_valid;

  utx_framer #(
    .LANES (LANES)
  ) u_framer (
    .clk                   (clk_core),
    .rst_n                 (rst_n),
    .grant_data            (grant_data),
    .grant_valid           (grant_valid),
    .grant_ready           (grant_ready),
    .word_avail            (word_avail),
    .word_pop              (word_pop),
    .skip_words            (skip_words),
    .word_received         (word_received),
    .word_data             (word_data),
    .word_data_valid       (word_data_valid),
    .shadow_preamble_words (shadow_preamble_words),
    .shadow_ramp_words     (shadow_ramp_words),
    .shadow_pilot_period   (shadow_pilot_period),
    .shadow_tx_gain        (shadow_tx_gain),
    .commit_pending        (commit_pending),
    .commit_done           (commit_done),
    .mem_req               (mem_req),
    .mem_sel               (mem_sel),
    .mem_write             (mem_write),
    .mem_addr              (mem_addr),
    .mem_wdata             (mem_wdata),
    .mem_ack               (mem_ack),
    .mem_rdata             (mem_rdata),
    .status_synced         (status_synced),
    .status_burst_active   (status_burst_active),
    .status_armed          (status_armed),
    .status_queued         (status_queued),
    .status_time           (status_time),
    .event_drop_late       (event_drop_late),
    .event_drop_overlap    (event_drop_overlap),
    .event_drop_unsynced   (event_drop_unsynced),
    .event_underrun        (event_underrun),
    .event_burst           (event_burst),
    .burst_start           (burst_start),
    .burst_apply           (burst_apply),
    .burst_run             (burst_run),
    .symbols_x             (symbols_x),
    .symbols_y             (symbols_y),
    .symbols_valid         (symbols_valid),
    .symbols_first         (symbols_first),
    .symbols_load          (symbols_load),
    .gain                  (gain),
    .slice_valid           (slice_valid),
    .dac_burst             (dac_burst)
  );

  // NCO
  logic [8*LANES-1:0] phase;
  logic [LANES-1:0]   phase_carry;

  utx_nco #(
    .LANES (LANES)
  ) u_nco (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .freq_word         (freq_word),
    .freq_valid        (freq_valid),
    .shadow_freq_trim  (shadow_freq_trim),
    .shadow_nco_preset (shadow_nco_preset),
    .start             (burst_start),
    .apply             (burst_apply),
    .run               (burst_run),
    .phase             (phase),
    .phase_carry       (phase_carry)
  );

  // LANE SLICES
  for (genvar k = 0; k < LANES; k++) begin : g_slice
    utx_lane_slice #(
      .SYMBOLS (SYMBOLS),
      .LANE    (k)
    ) u_slice (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .valid         (slice_valid),
      .phase         (phase[8*k +: 8]),
      .phase_carry   (phase_carry[k]),
      .gain          (gain),
      .symbols_x     (symbols_x),
      .symbols_y     (symbols_y),
      .symbols_valid (symbols_valid),
      .symbols_first (symbols_first),
      .load_taps     (symbols_load),
      .shadow_coef   (shadow_coef),
      .dac_xi        (dac_xi[8*k +: 8]),
      .dac_xq        (dac_xq[8*k +: 8]),
      .dac_yi        (dac_yi[8*k +: 8]),
      .dac_yq        (dac_yq[8*k +: 8])
    );
  end

endmodule
