// Burst framer: grant queue, time base, burst sequencer and the pattern and ramp memories.
module utx_framer #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      grant_data,
  input  logic             grant_valid,
  output logic             grant_ready,
  input  logic             word_avail,
  output logic             word_pop,
  output logic [15:0]      skip_words,      // words owed at the head of the stream
  input  logic             word_received,   // a fourth beat was taken in the last cycle
  input  logic [63:0]      word_data,
  input  logic             word_data_valid,
  input  logic [7:0]       shadow_preamble_words,
  input  logic [5:0]       shadow_ramp_words,
  input  logic [11:0]      shadow_pilot_period,
  input  logic [6:0]       shadow_tx_gain,
  input  logic             commit_pending,
  output logic             commit_done,
  input  logic             mem_req,
  input  logic [1:0]       mem_sel,
  input  logic             mem_write,
  input  logic [7:0]       mem_addr,
  input  logic [31:0]      mem_wdata,
  output logic             mem_ack,
  output logic [31:0]      mem_rdata,
  output logic             status_synced,
  output logic             status_burst_active,
  output logic             status_armed,
  output logic [2:0]       status_queued,
  output logic [19:0]      status_time,
  output logic             event_drop_late,
  output logic             event_drop_overlap,
  output logic             event_drop_unsynced,
  output logic             event_underrun,
  output logic             event_burst,
  output logic             burst_start,     // first sequencer cycle of a burst
  output logic             burst_apply,     // the burst applies the shadow settings
  output logic             burst_run,       // sequencer cycle of a burst
  output logic [LANES-1:0] symbols_x,       // symbol j: I bit at 2j, Q bit at 2j+1
  output logic [LANES-1:0] symbols_y,
  output logic             symbols_valid,
  output logic             symbols_first,
  output logic             symbols_load,    // load the shadow taps with this cycle
  output logic [6:0]       gain,
  output logic             slice_valid,     // burst cycle at the NCO phase register
  output logic             dac_burst
);

  localparam int SYMBOLS = LANES / 2;

  // Cycles of the gearbox pattern, after which a whole number of words has passed
  function automatic int phase_count(input int symbols);
    int count;
    count = 16;
    for (int phases = 16; phases >= 1; phases = phases / 2) begin
      if ((phases * symbols) % 16 == 0) begin
        count = phases;
      end
    end
    return count;
  endfunction

  function automatic int bits_for(input int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  localparam int PHASES = phase_count(SYMBOLS);
  localparam int PHASE_BITS = bits_for(PHASES);
  localparam int CARRIED = (16 % SYMBOLS == 0) ? 0 : SYMBOLS - 1;

  localparam logic [1:0] SEGMENT_PREAMBLE = 2'd0;
  localparam logic [1:0] SEGMENT_BODY = 2'd1;
  localparam logic [1:0] SEGMENT_TAIL = 2'd2;
  localparam logic [1:0] SEGMENT_FILL = 2'd3;

  // GRANT INPUT
  logic        grant_take;
  logic        input_valid;
  logic [31:0] input_grant;
  logic        input_sync;
  logic        input_push;

  assign grant_take = grant_valid & grant_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= grant_take;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_take) begin
      input_grant <= grant_data;
    end
  end

  assign input_sync = input_valid & (input_grant[11:0] == 12'd0);
  assign input_push = input_valid & (input_grant[11:0] != 12'd0);

  // TIME BASE
  logic        sync_load;
  logic [19:0] sync_time;
  logic        synced;
  logic [19:0] time_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_load <= 1'b0;
      synced <= 1'b0;
    end else begin
      sync_load <= input_sync;
      synced <= synced | input_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (input_sync) begin
      sync_time <= input_grant[31:12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_count <= '0;
    end else if (sync_load) begin
      time_count <= sync_time;
    end else begin
      time_count <= time_count + 20'd1;
    end
  end

  // GRANT QUEUE
  logic [19:0] queue_start [4];
  logic [11:0] queue_length [4];
  logic        queue_unsynced [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        evaluate;

  always_ff @(posedge clk) begin
    if (input_push) begin
      queue_start[write_pointer] <= input_grant[31:12];
      queue_length[write_pointer] <= input_grant[11:0];
      queue_unsynced[write_pointer] <= !synced;
    end
  end

  assign queue_count_next = queue_count + 3'(input_push) - 3'(evaluate);

  // OWED WORDS
  // Granted words less the words received. The port closes at 49,152 owed words. Two more
  // grants of 4,095 words can still be in flight then, and the sum stays within the 16-bit
  // skip counts.
  logic signed [16:0] owed_words;
  logic signed [16:0] owed_words_next;

  assign owed_words_next = owed_words + (input_valid ? 17'(input_grant[11:0]) : 17'sd0) - 17'(word_received);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_words <= '0;
    end else begin
      owed_words <= owed_words_next;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) owed_words < 17'sd57342);

  // The input register counts against the queue, so a grant taken now always finds room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      grant_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(input_push);
      read_pointer <= read_pointer + 2'(evaluate);
      queue_count <= queue_count_next;
      grant_ready <= ((queue_count_next + 3'(grant_take)) < 3'd4) & (owed_words_next < 17'sd49152);
    end
  end

  // GRANT CHECK
  logic        armed;
  logic [19:0] armed_start;
  logic [11:0] armed_length;
  logic        armed_apply;
  logic        commit_claimed;
  logic [13:0] burst_words;

  logic [7:0]  active_preamble;
  logic [5:0]  active_ramp;
  logic [11:0] active_pilot;
  logic [17:0] ramp_symbols;      // symbols in the ramp-down
  logic [17:0] symbols_left;      // symbols left in the sequencer

  logic [19:0] head_start;
  logic [11:0] head_length;
  logic        head_apply;

  logic        check_valid;
  logic [19:0] check_start;
  logic [11:0] check_length;
  logic        check_unsynced;
  logic        check_apply;
  logic [19:0] check_lead;

  logic        judge_valid;
  logic [19:0] judge_start;
  logic [11:0] judge_length;
  logic        judge_unsynced;
  logic        judge_late;
  logic        judge_far;         // starts 2^16 cycles or more ahead
  logic [17:0] judge_scaled;      // SYMBOLS times the lead, exact unless far
  logic        judge_apply;

  assign evaluate = (queue_count != 3'd0) & !armed & !check_valid & !judge_valid;
  assign head_start = queue_start[read_pointer];
  assign head_length = queue_length[read_pointer];
  assign head_apply = commit_pending & !commit_claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      check_valid <= evaluate;
      judge_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      check_start <= head_start;
      check_length <= head_length;
      check_unsynced <= queue_unsynced[read_pointer];
      check_apply <= head_apply;
    end
  end

  // Only the burst in the sequencer can still be ahead of a grant that is not late. Its
  // rest is compared in symbols, SYMBOLS times the lead against symbols_left, to stay free
  // of a division. A lead of 2^16 or more never overlaps, since no burst is that long.
  assign check_lead = check_start - time_count;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      judge_start <= check_start;
      judge_length <= check_length;
      judge_unsynced <= check_unsynced;
      judge_late <= signed'(check_lead) < 20'sd8;
      judge_far <= check_lead[19:16] != 4'd0;
      judge_scaled <= 18'(SYMBOLS) * 18'(check_lead[15:0]);
      judge_apply <= check_apply;
    end
  end

  logic overlap;
  logic arm;
  logic drop;

  assign overlap = burst_run & !judge_far & (judge_scaled < symbols_left);
  assign arm = judge_valid & !judge_unsynced & !judge_late & !overlap;
  assign drop = judge_valid & !arm;

  // ARMED GRANT
  // The armed grant is judged again in every cycle, because a sync can move the counter
  // past its start or onto it while the plan or the sequencer is not ready.
  logic        armed_behind;      // start behind the counter, or 2^19 or more ahead
  logic        armed_due;
  logic        armed_late;
  logic        armed_overlap;
  logic        armed_drop;
  logic        plan_ready;        // burst_words holds the armed grant's length
  logic        plan_ready_next;
  logic        run_more;          // the sequencer still runs in the next cycle
  logic        run_more_next;
  logic        start_allowed;     // plan ready and sequencer free in this cycle
  logic        start_hit;

  assign armed_behind = signed'(armed_start - time_count) < 20'sd0;
  assign armed_due = time_count == armed_start;
  assign armed_late = armed & (armed_behind | (armed_due & !plan_ready));
  assign armed_overlap = armed & armed_due & plan_ready & run_more;
  assign armed_drop = armed_late | armed_overlap;

  // The start condition is registered a cycle ahead, so that start_hit stays one compare
  // deep. A burst started now always runs in the next cycle.
  assign run_more = burst_run & (symbols_left > 18'(SYMBOLS));
  assign run_more_next = start_hit | (run_more & (symbols_left > 18'(2 * SYMBOLS)));
  assign start_hit = armed & armed_due & start_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      start_allowed <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
      end else if (start_hit | armed_drop) begin
        armed <= 1'b0;
      end
      start_allowed <= plan_ready_next & !run_more_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arm) begin
      armed_start <= judge_start;
      armed_length <= judge_length;
      armed_apply <= judge_apply;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) start_allowed == (plan_ready & !run_more));
  assert property (@(posedge clk) disable iff (!rst_n) !(judge_valid & armed));

  // DROP EVENTS
  assign event_drop_unsynced = judge_valid & judge_unsynced;
  assign event_drop_late = (judge_valid & !judge_unsynced & judge_late) | armed_late;
  assign event_drop_overlap = (judge_valid & !judge_unsynced & !judge_late & overlap) | armed_overlap;

  // COMMIT CLAIM
  // The claim is held one cycle past commit_done, until the register file has
  // cleared commit_pending.
  logic done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      commit_claimed <= 1'b0;
    end else begin
      done_seen <= commit_done;
      if (arm & judge_apply) begin
        commit_claimed <= 1'b1;
      end else if (done_seen | (armed_drop & armed_apply)) begin
        commit_claimed <= 1'b0;
      end
    end
  end

  // PILOT COUNT
  // N = (L - 1) / K by radix-4 restoring division in six steps from the evaluation, so W
  // is ready eight cycles after it. The lead is measured one cycle later, so a grant that
  // is not late starts nine cycles or more after the evaluation.
  logic [8:0]  plan_overhead;     // preamble and ramp words
  logic [11:0] divisor;
  logic [13:0] divisor_triple;
  logic [11:0] dividend;
  logic [11:0] remainder;
  logic [11:0] quotient;
  logic [2:0]  divide_steps;
  logic        divide_done;
  logic        divide_keep;
  logic [13:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] less_triple;       // a remainder fits bits 11 to 0
  logic [14:0] less_double;
  logic [14:0] less_single;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  digit;
  logic [11:0] partial_rest;
  logic [7:0]  use_preamble;
  logic [5:0]  use_ramp;
  logic [11:0] use_pilot;

  assign use_preamble = head_apply ? shadow_preamble_words : active_preamble;
  assign use_ramp = head_apply ? shadow_ramp_words : active_ramp;
  assign use_pilot = head_apply ? shadow_pilot_period : active_pilot;

  assign partial = {remainder, dividend[11:10]};
  assign less_triple = {1'b0, partial} - {1'b0, divisor_triple};
  assign less_double = {1'b0, partial} - {2'b0, divisor, 1'b0};
  assign less_single = {1'b0, partial} - {3'b0, divisor};

  // Each difference's sign bit is its comparison
  always_comb begin
    if (!less_triple[14]) begin
      digit = 2'd3;
      partial_rest = less_triple[11:0];
    end else if (!less_double[14]) begin
      digit = 2'd2;
      partial_rest = less_double[11:0];
    end else if (!less_single[14]) begin
      digit = 2'd1;
      partial_rest = less_single[11:0];
    end else begin
      digit = 2'd0;
      partial_rest = partial[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (evaluate) begin
      plan_overhead <= 9'(use_preamble) + 9'(use_ramp);
      divisor <= use_pilot;
      divisor_triple <= {2'b0, use_pilot} + {1'b0, use_pilot, 1'b0};
      dividend <= head_length - 12'd1;
      remainder <= '0;
    end else if (divide_steps != 3'd0) begin
      dividend <= {dividend[9:0], 2'b00};
      remainder <= partial_rest;
      quotient <= {quotient[9:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_steps <= '0;
      divide_done <= 1'b0;
      divide_keep <= 1'b0;
      plan_ready <= 1'b0;
    end else begin
      if (evaluate) begin
        divide_steps <= 3'd6;
      end else if (divide_steps != 3'd0) begin
        divide_steps <= divide_steps - 3'd1;
      end
      divide_done <= !evaluate & (divide_steps == 3'd1);
      if (evaluate) begin
        divide_keep <= 1'b0;
      end else if (arm) begin
        divide_keep <= 1'b1;
      end
      plan_ready <= plan_ready_next;
    end
  end

  assign plan_ready_next = !evaluate & ((divide_done & divide_keep) | plan_ready);

  always_ff @(posedge clk) begin
    if (divide_done & divide_keep) begin
      burst_words <= 14'(plan_overhead) + 14'(armed_length) + (divisor == 12'd0 ? 14'd0 : 14'(quotient));
    end
  end

  // ACTIVE SETTINGS
  logic [6:0] active_gain;
  logic [7:0] start_preamble;
  logic [5:0] start_ramp;
  logic       stage2_load;

  assign start_preamble = armed_apply ? shadow_preamble_words : active_preamble;
  assign start_ramp = armed_apply ? shadow_ramp_words : active_ramp;

  // The ramp-down length in symbols is kept beside the ramp words, so that the ramp
  // memory's enable does not wait for the product.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_preamble <= 8'd16;
      active_ramp <= 6'd4;
      active_pilot <= 12'd0;
      ramp_symbols <= 18'(4 * SYMBOLS) * 18'd4;
    end else if (start_hit & armed_apply) begin
      active_preamble <= shadow_preamble_words;
      active_ramp <= shadow_ramp_words;
      active_pilot <= shadow_pilot_period;
      ramp_symbols <= 18'(4 * SYMBOLS) * 18'(shadow_ramp_words);
    end
  end

  // The gain is chosen two stages behind the sequencer, so it switches two cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_gain <= 7'd127;
    end else if (stage2_load) begin
      active_gain <= shadow_tx_gain;
    end
  end

  // BURST SEQUENCER
  logic [1:0]            segment;
  logic [7:0]            preamble_count;
  logic [5:0]            tail_count;
  logic [5:0]            pilot_index;
  logic [11:0]           pilot_gap;
  logic [11:0]           payload_left;
  logic [7:0]            ramp_cycle;
  logic [6:0]            down_cycle;
  logic [PHASE_BITS-1:0] cycle_phase;
  logic [PHASES-1:0]     fetch_table;

  logic fetch;
  logic pilot_due;
  logic fetch_preamble;
  logic fetch_pilot;
  logic fetch_payload;
  logic fetch_tail;
  logic pattern_read;
  logic [7:0] pattern_address;

  assign fetch = burst_run & fetch_table[cycle_phase];
  assign fetch_preamble = fetch & (segment == SEGMENT_PREAMBLE);
  assign fetch_pilot = fetch & (segment == SEGMENT_BODY) & pilot_due;
  assign fetch_payload = fetch & (segment == SEGMENT_BODY) & !pilot_due;
  assign fetch_tail = fetch & (segment == SEGMENT_TAIL);
  assign pattern_read = fetch_preamble | fetch_pilot | fetch_tail;

  always_comb begin
    if (segment == SEGMENT_PREAMBLE) begin
      pattern_address = preamble_count;
    end else if (segment == SEGMENT_TAIL) begin
      pattern_address = {2'b00, tail_count};
    end else begin
      pattern_address = {2'b11, pilot_index};
    end
  end

  // Word fetches are at least four cycles apart, also across a join, so the pilot decision
  // is registered from the gap that the last fetch left. The first fetch of a burst never
  // takes a pilot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_due <= 1'b0;
    end else begin
      pilot_due <= !start_hit & (active_pilot != 12'd0) & (pilot_gap == active_pilot);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (pattern_read | fetch_payload) |=> !(pattern_read | fetch_payload));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_run <= 1'b0;
      burst_start <= 1'b0;
      burst_apply <= 1'b0;
      payload_left <= '0;
    end else begin
      burst_run <= start_hit | run_more;
      burst_start <= start_hit;
      if (start_hit) begin
        burst_apply <= armed_apply;
        payload_left <= armed_length;
      end else if (fetch_payload) begin
        payload_left <= payload_left - 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_hit) begin
      segment <= (start_preamble != 8'd0) ? SEGMENT_PREAMBLE : SEGMENT_BODY;
      preamble_count <= '0;
      tail_count <= '0;
      pilot_index <= '0;
      pilot_gap <= '0;
      symbols_left <= {burst_words, 4'd0};
      cycle_phase <= '0;
    end else if (burst_run) begin
      symbols_left <= symbols_left - 18'(SYMBOLS);
      cycle_phase <= cycle_phase + 1'b1;
      if (fetch_preamble) begin
        preamble_count <= preamble_count + 8'd1;
        if (preamble_count == active_preamble - 8'd1) begin
          segment <= SEGMENT_BODY;
        end
      end
      if (fetch_pilot) begin
        pilot_index <= pilot_index + 6'd1;
        pilot_gap <= '0;
      end
      if (fetch_payload) begin
        pilot_gap <= pilot_gap + 12'd1;
        if (payload_left == 12'd1) begin
          segment <= (active_ramp != 6'd0) ? SEGMENT_TAIL : SEGMENT_FILL;
        end
      end
      if (fetch_tail) begin
        tail_count <= tail_count + 6'd1;
        if (tail_count == active_ramp - 6'd1) begin
          segment <= SEGMENT_FILL;
        end
      end
    end
  end

  // GEARBOX TABLE
  // Phase i starts at symbol SYMBOLS * i of its pattern. A word is fetched in the
  // cycle that first needs it, and the cycle's symbols start at POSITION within the
  // latest word and the CARRIED last symbols of the word before.
  logic [2*SYMBOLS-1:0]       phase_bits_x [PHASES];
  logic [2*SYMBOLS-1:0]       phase_bits_y [PHASES];
  logic [32+2*CARRIED-1:0]    window_x;
  logic [32+2*CARRIED-1:0]    window_y;

  for (genvar i = 0; i < PHASES; i++) begin : g_phase
    localparam int LAST_WORD = (SYMBOLS * i + SYMBOLS - 1) / 16;
    localparam int POSITION = SYMBOLS * i - 16 * LAST_WORD + CARRIED;
    assign fetch_table[i] = (i == 0) || (LAST_WORD != (SYMBOLS * i - 1) / 16);
    assign phase_bits_x[i] = window_x[2*POSITION +: 2*SYMBOLS];
    assign phase_bits_y[i] = window_y[2*POSITION +: 2*SYMBOLS];
  end

  // RAMPS
  logic       ramp_up;
  logic       ramp_down;
  logic       ramp_use;
  logic [5:0] ramp_address;
  logic [1:0] ramp_position;
  logic [5:0] ramp_loaded;
  logic       ramp_read;

  assign ramp_down = symbols_left <= ramp_symbols;
  assign ramp_use = ramp_up | ramp_down;
  assign ramp_address = ramp_up ? {1'b0, ramp_cycle[6:2]} : {1'b1, down_cycle[6:2]};
  assign ramp_position = ramp_up ? ramp_cycle[1:0] : down_cycle[1:0];
  assign ramp_read = burst_run & ramp_use & (burst_start | (ramp_address != ramp_loaded));

  // The ramp-up flag is registered, since it selects the ramp memory address. It falls when
  // the cycle count reaches the ramp length, which counts from the start of the burst.
  always_ff @(posedge clk) begin
    if (start_hit) begin
      ramp_cycle <= '0;
      ramp_up <= start_ramp != 6'd0;
      down_cycle <= '0;
    end else if (burst_run) begin
      if (ramp_up) begin
        ramp_cycle <= ramp_cycle + 8'd1;
        ramp_up <= ramp_cycle + 8'd1 != {active_ramp, 2'b00};
      end
      if (ramp_down) begin
        down_cycle <= down_cycle + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ramp_read) begin
      ramp_loaded <= ramp_address;
    end
  end

  // PAYLOAD STREAM
  // Late words and the words of dropped grants are owed at the head of the stream, and
  // the FIFO removes them as they arrive. The words of a grant dropped while a burst
  // still reads lie behind that burst's payload, so they are handed over once it has
  // fetched its last word.
  logic        underrun;
  logic        reading_end;
  logic        handover;
  logic [11:0] dropped_words;     // length of the grant dropped in the last cycle, or 0
  logic [15:0] skip_later;
  logic [15:0] skip_later_late;   // with one late word ahead

  assign word_pop = fetch_payload & word_avail;
  assign underrun = fetch_payload & !word_avail;
  assign reading_end = fetch_payload & (payload_left == 12'd1);
  assign handover = (payload_left == 12'd0) | reading_end;
  assign skip_later_late = skip_later + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_words <= '0;
      skip_later <= '0;
      skip_words <= '0;
    end else begin
      if (drop) begin
        dropped_words <= judge_length;
      end else if (armed_drop) begin
        dropped_words <= armed_length;
      end else begin
        dropped_words <= 12'd0;
      end
      skip_later <= handover ? 16'(dropped_words) : skip_later + 16'(dropped_words);
      if (handover) begin
        skip_words <= underrun ? skip_later_late : skip_later;
      end else begin
        skip_words <= 16'(underrun);
      end
    end
  end

  // The FIFO takes owed words into word_avail one cycle after skip_words, so no payload
  // word may be fetched in between. Word fetches are at least four cycles apart, and a
  // dropped grant is handed over at least six cycles before any later burst starts.
  assert property (@(posedge clk) disable iff (!rst_n) fetch_payload |-> (skip_words == 16'd0));

  // MEMORY PORTS
  // Burst reads win. A register access takes the next cycle in which the burst
  // leaves its memory free, and is acknowledged in the cycle after.
  logic        access_x;
  logic        access_y;
  logic        access_ramp;
  logic        access_issue;
  logic [1:0]  access_select;
  logic [31:0] pattern_x_rdata;
  logic [31:0] pattern_y_rdata;
  logic [27:0] ramp_rdata;

  assign access_ramp = mem_sel[1];
  assign access_y = !mem_sel[1] & mem_sel[0];
  assign access_x = !mem_sel[1] & !mem_sel[0];
  assign access_issue = mem_req & !mem_ack & !(access_ramp ? ramp_read : pattern_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ack <= 1'b0;
    end else begin
      mem_ack <= access_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (access_issue) begin
      access_select <= mem_sel;
    end
  end

  always_comb begin
    if (access_select[1]) begin
      mem_rdata = {4'd0, ramp_rdata};
    end else if (access_select[0]) begin
      mem_rdata = pattern_y_rdata;
    end else begin
      mem_rdata = pattern_x_rdata;
    end
  end

  utx_sram_256x32 u_pattern_x (
    .clk   (clk),
    .ce    (pattern_read | (access_issue & access_x)),
    .we    (access_issue & access_x & mem_write),
    .addr  (pattern_read ? pattern_address : mem_addr),
    .wdata (mem_wdata),
    .rdata (pattern_x_rdata)
  );

  utx_sram_256x32 u_pattern_y (
    .clk   (clk),
    .ce    (pattern_read | (access_issue & access_y)),
    .we    (access_issue & access_y & mem_write),
    .addr  (pattern_read ? pattern_address : mem_addr),
    .wdata (mem_wdata),
    .rdata (pattern_y_rdata)
  );

  utx_sram_64x28 u_ramp (
    .clk   (clk),
    .ce    (ramp_read | (access_issue & access_ramp)),
    .we    (access_issue & access_ramp & mem_write),
    .addr  (ramp_read ? ramp_address : mem_addr[5:0]),
    .wdata (mem_wdata[27:0]),
    .rdata (ramp_rdata)
  );

  // WORD AND GAIN STAGES
  logic                  stage2_fetch;
  logic                  stage2_pattern;
  logic                  stage2_ramp_read;
  logic                  stage2_ramp_use;
  logic [1:0]            stage2_position;
  logic [PHASE_BITS-1:0] stage2_phase;
  logic                  stage3_fetch;
  logic                  stage3_pattern;
  logic                  stage3_ramp_use;
  logic [1:0]            stage3_position;
  logic [PHASE_BITS-1:0] stage3_phase;
  logic [31:0]           pattern_word_x;
  logic [31:0]           pattern_word_y;
  logic [27:0]           ramp_word;

  always_ff @(posedge clk) begin
    stage2_fetch <= fetch;
    stage2_pattern <= pattern_read;
    stage2_ramp_read <= ramp_read;
    stage2_ramp_use <= ramp_use;
    stage2_position <= ramp_position;
    stage2_phase <= cycle_phase;
    stage3_fetch <= stage2_fetch;
    stage3_pattern <= stage2_pattern;
    stage3_ramp_use <= stage2_ramp_use;
    stage3_position <= stage2_position;
    stage3_phase <= stage2_phase;
  end

  always_ff @(posedge clk) begin
    if (stage2_pattern) begin
      pattern_word_x <= pattern_x_rdata;
      pattern_word_y <= pattern_y_rdata;
    end
    if (stage2_ramp_read) begin
      ramp_word <= ramp_rdata;
    end
  end

  // A payload word carries X in the low byte of each beat and Y in the high byte.
  logic [31:0] payload_x;
  logic [31:0] payload_y;
  logic [31:0] incoming_x;
  logic [31:0] incoming_y;
  logic [31:0] latest_x;
  logic [31:0] latest_y;
  logic [31:0] held_x;
  logic [31:0] held_y;

  always_comb begin
    for (int beat = 0; beat < 4; beat++) begin
      payload_x[8*beat +: 8] = word_data[16*beat +: 8];
      payload_y[8*beat +: 8] = word_data[16*beat+8 +: 8];
    end
    if (stage3_pattern) begin
      incoming_x = pattern_word_x;
      incoming_y = pattern_word_y;
    end else if (word_data_valid) begin
      incoming_x = payload_x;
      incoming_y = payload_y;
    end else begin
      incoming_x = '0;
      incoming_y = '0;
    end
  end

  assign latest_x = stage3_fetch ? incoming_x : held_x;
  assign latest_y = stage3_fetch ? incoming_y : held_y;

  always_ff @(posedge clk) begin
    if (stage3_fetch) begin
      held_x <= incoming_x;
      held_y <= incoming_y;
    end
  end

  // A cycle that straddles two words is always the one that fetches the later word,
  // so the earlier word is still in the hold register then.
  if (CARRIED != 0) begin : g_carried
    assign window_x = {latest_x, held_x[31 -: 2*CARRIED]};
    assign window_y = {latest_y, held_y[31 -: 2*CARRIED]};
  end else begin : g_aligned
    assign window_x = latest_x;
    assign window_y = latest_y;
  end

  always_ff @(posedge clk) begin
    symbols_x <= phase_bits_x[stage3_phase];
    symbols_y <= phase_bits_y[stage3_phase];
    gain <= stage3_ramp_use ? ramp_word[7*stage3_position +: 7] : active_gain;
  end

  // BURST LINE
  logic [12:2] burst_line;
  logic        stage2_first;
  logic        stage3_first;
  logic        stage3_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_line <= '0;
      stage2_load <= 1'b0;
      stage3_load <= 1'b0;
      symbols_load <= 1'b0;
      commit_done <= 1'b0;
      stage2_first <= 1'b0;
      stage3_first <= 1'b0;
      symbols_first <= 1'b0;
    end else begin
      burst_line <= {burst_line[11:2], burst_run};
      stage2_load <= burst_start & burst_apply;
      stage3_load <= stage2_load;
      symbols_load <= stage3_load;
      commit_done <= symbols_load;
      stage2_first <= burst_start;
      stage3_first <= stage2_first;
      symbols_first <= stage3_first;
    end
  end

  assign slice_valid = burst_line[3];
  assign symbols_valid = burst_line[4];
  assign dac_burst = burst_line[12];

  // STATUS
  assign status_synced = synced;
  assign status_burst_active = dac_burst;
  assign status_armed = armed;
  assign status_queued = queue_count;
  assign status_time = time_count;
  assign event_underrun = underrun;
  assign event_burst = burst_start;

endmodule
