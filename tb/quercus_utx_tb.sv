`timescale 1ps/100fs

module quercus_utx_tb;

  // SIZES AND LIMITS
  // The level's design JSON defines UTX_LANES, UTX_TOP and UTX_CASES, and the build stops on
  // any of them undefined.
  localparam int LANES = `UTX_LANES;
  localparam int RAIL_BITS = 8 * LANES;
  localparam int PORT_BITS = 4 * RAIL_BITS;
  localparam int PORT_DIGITS = PORT_BITS / 4;
  localparam int MAX_TOKENS = 8;
  localparam int CFG_RESET_CYCLES = 4;        // clk_cfg cycles of the first reset
  localparam int ACTED_EDGES = 3;             // clock edges in reset before outputs are judged
  localparam real CFG_HALF_PS = 4000.0;
  localparam real CFG_PHASE_PS = 1733.3;      // first clk_cfg edge, away from every clk_core edge
  localparam int ACCESS_LIMIT = 256;          // clk_cfg cycles per register access
  localparam int END_MARGIN = 2000;           // core cycles past END before the watchdog fires
  localparam int SHOWN_FAILURES = 12;
  localparam int SHOWN_CODES = 8;
  localparam int SYNC_LATENCY = 3;
  localparam int FREQ_LATENCY = 13;
  localparam int PHASE_MIN_CODE = 16;         // smallest sample magnitude used for the phase
  localparam int PHASE_MIN_PAIRS = 1024;
  localparam int FIFO_SPARE_BEATS = 15;       // 2055 beats held, at most 2040 released into it
  localparam real PI = 3.14159265358979323846;

  // Each end of a run may be off the ideal rotation by half a sine table bin (pi/256) plus the
  // rounding of table, coefficients and codes, under 0.13 rad in all for codes of magnitude 16
  // or more and constant symbols. pi/8 leaves a margin of three.
  localparam real PHASE_END_ERROR = PI / 8.0;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic [15:0] fec_data = '0;
  logic fec_valid = 1'b0;
  wire fec_ready;
  logic [31:0] grant_data = '0;
  logic grant_valid = 1'b0;
  wire grant_ready;
  logic [23:0] freq_word = '0;
  logic freq_valid = 1'b0;
  wire [RAIL_BITS-1:0] dac_xi;
  wire [RAIL_BITS-1:0] dac_xq;
  wire [RAIL_BITS-1:0] dac_yi;
  wire [RAIL_BITS-1:0] dac_yq;
  wire dac_burst;
  logic clk_cfg = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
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

  // RUN STATE
  string test_name = "";
  string case_folder = "";
  real period_ns = 0.941;
  int failures = 0;
  string first_failure = "";
  bit started = 1'b0;
  bit finished = 1'b0;
  bit judged = 1'b0;
  int cycle = -1;

  // STIMULUS
  int grant_cycle [$];
  logic [31:0] grant_word [$];
  int beats_cycle [$];
  int beats_count [$];
  int freq_cycle [$];
  logic [23:0] freq_value [$];
  int access_cycle [$];
  bit access_write [$];
  logic [11:0] access_addr [$];
  logic [31:0] access_data [$];
  bit access_any [$];
  bit access_error [$];
  int core_reset_cycle [$];
  int core_reset_ps [$];
  int cfg_reset_cycle [$];
  int cfg_reset_ps [$];
  int end_cycle = -1;

  // LINE TOKENS
  string line_text = "";
  int token_first [0:MAX_TOKENS-1];
  int token_last [0:MAX_TOKENS-1];
  int token_count = 0;

  // FAILURES AND VERDICT
  function automatic void fail(input string text);
    if (judged)
      return;
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= SHOWN_FAILURES)
      $display("ERROR %s", text);
    else if (failures == SHOWN_FAILURES + 1)
      $display("ERROR further failures are counted but not shown");
  endfunction

  task automatic verdict();
    finished = 1'b1;
    if (judged)
      return;
    judged = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s failed %0d checks, the first: %s", test_name, failures, first_failure);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic stop_run(input string text);
    fail(text);
    verdict();
  endtask

  // TEXT PARSING
  function automatic bit is_space(input byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
  endfunction

  function automatic void split_line(input string text);
    int first;
    first = -1;
    token_count = 0;
    line_text = text;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || is_space(text[index])) begin
        if (first >= 0) begin
          if (token_count < MAX_TOKENS) begin
            token_first[token_count] = first;
            token_last[token_count] = index - 1;
          end
          token_count++;
          first = -1;
        end
      end else if (first < 0) begin
        first = index;
      end
    end
  endfunction

  // Tokens are kept as places in the line, because Icarus mishandles arrays of strings.
  function automatic string token(input int index);
    return line_text.substr(token_first[index], token_last[index]);
  endfunction

  function automatic int token_length(input int index);
    return token_last[index] - token_first[index] + 1;
  endfunction

  // Generated files open with a comment line that starts with #.
  function automatic bit is_comment();
    return token_count > 0 && line_text[token_first[0]] == 8'h23;
  endfunction

  function automatic string shown_line();
    if (token_count == 0)
      return "";
    return line_text.substr(token_first[0], token_last[token_count < MAX_TOKENS ? token_count - 1 : MAX_TOKENS - 1]);
  endfunction

  function automatic int digit_of(input byte character);
    int code;
    code = int'(character);
    if (code >= 48 && code <= 57)
      return code - 48;
    if (code >= 97 && code <= 102)
      return code - 87;
    if (code >= 65 && code <= 70)
      return code - 55;
    return -1;
  endfunction

  function automatic bit is_number(input string text, input bit hex, input int most_digits);
    int digit;
    if (text.len() == 0 || text.len() > most_digits)
      return 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      digit = digit_of(text[index]);
      if (digit < 0 || (!hex && digit > 9))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Both return -1 for a malformed field or one that is too wide.
  function automatic longint decimal_of(input string text);
    longint value;
    value = 0;
    if (!is_number(text, 1'b0, 9))
      return -1;
    for (int index = 0; index < text.len(); index++)
      value = value * 10 + longint'(digit_of(text[index]));
    return value;
  endfunction

  function automatic longint hex_of(input string text, input int bits);
    longint value;
    value = 0;
    if (!is_number(text, 1'b1, 8))
      return -1;
    for (int index = 0; index < text.len(); index++)
      value = value * 16 + longint'(digit_of(text[index]));
    if ((value >> bits) != 0)
      return -1;
    return value;
  endfunction

  function automatic logic [PORT_BITS-1:0] port_word_of(input string text);
    logic [PORT_BITS-1:0] value;
    value = '0;
    for (int index = 0; index < text.len(); index++)
      value = (value << 4) | PORT_BITS'(digit_of(text[index]));
    return value;
  endfunction

  // STIMULUS FILE
  task automatic read_stimulus(input string path);
    int file;
    int line_number;
    longint last_cycle;
    longint event_cycle;
    longint first_field;
    longint second_field;
    longint third_field;
    string text;
    string keyword;
    bit good;
    file = $fopen(path, "r");
    if (file == 0) begin
      stop_run($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    last_cycle = 0;
    text = "";
    while ($fgets(text, file) > 0) begin
      line_number++;
      split_line(text);
      if (token_count == 0 || is_comment())
        continue;
      keyword = token(0);
      event_cycle = token_count >= 2 ? decimal_of(token(1)) : -1;
      good = token_count <= MAX_TOKENS && event_cycle >= last_cycle && end_cycle < 0;
      if (good && keyword == "GRANT" && token_count == 4) begin
        first_field = hex_of(token(2), 20);
        second_field = decimal_of(token(3));
        good = first_field >= 0 && second_field >= 0 && second_field < 4096;
        grant_cycle.push_back(int'(event_cycle));
        grant_word.push_back({first_field[19:0], second_field[11:0]});
      end else if (good && keyword == "BEATS" && token_count == 3) begin
        first_field = decimal_of(token(2));
        good = first_field >= 0;
        beats_cycle.push_back(int'(event_cycle));
        beats_count.push_back(int'(first_field));
      end else if (good && keyword == "FREQ" && token_count == 3) begin
        first_field = hex_of(token(2), 24);
        good = first_field >= 0;
        freq_cycle.push_back(int'(event_cycle));
        freq_value.push_back(first_field[23:0]);
      end else if (good && (keyword == "CFGW" || keyword == "CFGR") && token_count == 5) begin
        first_field = hex_of(token(2), 12);
        second_field = keyword == "CFGR" && (token(3) == "x" || token(3) == "X") ? -2 : hex_of(token(3), 32);
        third_field = decimal_of(token(4));
        good = first_field >= 0 && (second_field >= 0 || second_field == -2) && third_field >= 0 && third_field < 2;
        access_cycle.push_back(int'(event_cycle));
        access_write.push_back(keyword == "CFGW");
        access_addr.push_back(first_field[11:0]);
        access_any.push_back(second_field == -2);
        access_data.push_back(second_field >= 0 ? second_field[31:0] : '0);
        access_error.push_back(third_field[0]);
      end else if (good && keyword == "CORE_RESET" && token_count == 3) begin
        first_field = decimal_of(token(2));
        good = first_field > 0;
        core_reset_cycle.push_back(int'(event_cycle));
        core_reset_ps.push_back(int'(first_field));
      end else if (good && keyword == "CFG_RESET" && token_count == 3) begin
        first_field = decimal_of(token(2));
        good = first_field > 0;
        cfg_reset_cycle.push_back(int'(event_cycle));
        cfg_reset_ps.push_back(int'(first_field));
      end else if (good && keyword == "END" && token_count == 2) begin
        end_cycle = int'(event_cycle);
      end else begin
        good = 1'b0;
      end
      if (!good) begin
        stop_run($sformatf("%s line %0d cannot be parsed or is out of order: %s", path, line_number, shown_line()));
        return;
      end
      last_cycle = event_cycle;
      text = "";
    end
    $fclose(file);
    if (end_cycle < 0)
      stop_run($sformatf("%s has no END line", path));
  endtask

  // PAYLOAD FILE
  int payload_file = 0;
  int payload_line = 0;

  task automatic next_beat(output logic [15:0] beat);
    string text;
    longint value;
    beat = '0;
    text = "";
    token_count = 0;
    while (token_count == 0) begin
      if ($fgets(text, payload_file) <= 0) begin
        stop_run($sformatf("payload.hex ends after %0d lines, before every released beat was sent", payload_line));
        return;
      end
      payload_line++;
      split_line(text);
      if (is_comment())
        token_count = 0;
    end
    value = token_count == 1 && token_length(0) == 4 ? hex_of(token(0), 16) : -1;
    if (value < 0)
      stop_run($sformatf("payload.hex line %0d cannot be parsed: %s", payload_line, shown_line()));
    else
      beat = value[15:0];
  endtask

  // BURST FILE
  int burst_file = 0;
  int burst_line = 0;
  bit burst_loaded = 1'b0;
  int burst_start = 0;
  int burst_length = 0;
  int burst_number = -1;

  task automatic next_burst();
    string text;
    longint start;
    longint length;
    burst_loaded = 1'b0;
    text = "";
    token_count = 0;
    while (token_count == 0) begin
      if ($fgets(text, burst_file) <= 0)
        return;
      burst_line++;
      split_line(text);
      if (is_comment())
        token_count = 0;
    end
    start = token_count == 3 && token(0) == "BURST" ? decimal_of(token(1)) : -1;
    length = token_count == 3 ? decimal_of(token(2)) : -1;
    if (start < 0 || length <= 0 || (burst_number >= 0 && start < longint'(burst_start) + longint'(burst_length))) begin
      stop_run($sformatf("expect.txt line %0d cannot be parsed or is out of order: %s", burst_line, shown_line()));
      return;
    end
    burst_start = int'(start);
    burst_length = int'(length);
    burst_loaded = 1'b1;
    burst_number++;
  endtask

  task automatic next_port_word(output logic [PORT_BITS-1:0] word);
    string text;
    word = '0;
    text = "";
    if ($fgets(text, burst_file) <= 0) begin
      stop_run($sformatf("expect.txt ends inside burst %0d", burst_number));
      return;
    end
    burst_line++;
    split_line(text);
    if (token_count != 1 || token_length(0) != PORT_DIGITS || !is_number(token(0), 1'b1, PORT_DIGITS))
      stop_run($sformatf("expect.txt line %0d is no %0d-digit DAC word: %s", burst_line, PORT_DIGITS, shown_line()));
    else
      word = port_word_of(token(0));
  endtask

  // RESET TRACKING
  bit core_reset_seen = 1'b0;
  bit core_reset_now = 1'b1;
  bit core_reset_before = 1'b1;
  int core_reset_edges = 0;
  bit core_checks_on = 1'b0;
  bit cfg_reset_seen = 1'b0;
  bit cfg_reset_now = 1'b1;
  bit cfg_reset_before = 1'b1;
  int cfg_reset_edges = 0;
  bit cfg_checks_on = 1'b0;

  always @(negedge rst_core_n)
    core_reset_seen = 1'b1;

  always @(negedge rst_cfg_n)
    cfg_reset_seen = 1'b1;

  real last_edge_ps = 0.0;
  bit burst_seen_last = 1'b0;
  real burst_time_ps = 0.0;
  int burst_cycles_seen = 0;

  // A reset asserted anywhere inside a cycle acts at the edge that ends it,
  // so the cycle after that edge is the first one judged as in reset.
  always @(posedge clk_core) begin
    core_reset_before = core_reset_now;
    core_reset_now = core_reset_seen || !rst_core_n;
    core_reset_seen = 1'b0;
    if (core_reset_now && core_reset_edges < ACTED_EDGES)
      core_reset_edges++;
    if (core_reset_edges >= ACTED_EDGES)
      core_checks_on = 1'b1;
    if (started)
      cycle++;
    if (burst_seen_last) begin
      burst_time_ps += $realtime - last_edge_ps;
      burst_cycles_seen++;
    end
    last_edge_ps = $realtime;
  end

  always @(posedge clk_cfg) begin
    cfg_reset_before = cfg_reset_now;
    cfg_reset_now = cfg_reset_seen || !rst_cfg_n;
    cfg_reset_seen = 1'b0;
    if (cfg_reset_now && cfg_reset_edges < ACTED_EDGES)
      cfg_reset_edges++;
    if (cfg_reset_edges >= ACTED_EDGES)
      cfg_checks_on = 1'b1;
  end

  // CLOCKS
  initial begin : core_clock
    real half_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    half_ps = period_ns * 500.0;
    if (half_ps > 0.0)
      forever #(half_ps) clk_core = ~clk_core;
  end

  initial begin : cfg_clock
    #(CFG_PHASE_PS);
    forever #(CFG_HALF_PS) clk_cfg = ~clk_cfg;
  end

  // GRANTS AND TIME BASE
  int grant_index = 0;
  bit synced = 1'b0;
  int sync_cycle = 0;
  logic [19:0] sync_start = '0;
  int start_cycles [$];

  task automatic drive_grants();
    logic [19:0] distance;
    if (grant_index < grant_cycle.size() && grant_cycle[grant_index] <= cycle) begin
      grant_valid = 1'b1;
      grant_data = grant_word[grant_index];
      if (grant_ready === 1'b1) begin
        if (grant_data[11:0] == 0) begin
          if (cycle != grant_cycle[grant_index])
            fail($sformatf("cycle %0d: time sync grant of cycle %0d accepted late, grant_ready was low in its cycle",
                           cycle, grant_cycle[grant_index]));
          synced = 1'b1;
          sync_cycle = cycle;
          sync_start = grant_data[31:12];
        end else if (synced) begin
          distance = grant_data[31:12] - sync_start;
          start_cycles.push_back(sync_cycle + SYNC_LATENCY + int'(distance));
        end
        grant_index++;
      end
    end else begin
      grant_valid = 1'b0;
      grant_data = '0;
    end
  endtask

  // PAYLOAD
  int beats_index = 0;
  int beats_released = 0;
  int beats_sent = 0;
  int refused_beats = 0;
  bit beat_loaded = 1'b0;
  logic [15:0] beat_value = '0;

  task automatic drive_beats();
    while (beats_index < beats_cycle.size() && beats_cycle[beats_index] <= cycle) begin
      beats_released += beats_count[beats_index];
      beats_index++;
    end
    if (beats_sent < beats_released) begin
      if (!beat_loaded) begin
        next_beat(beat_value);
        beat_loaded = 1'b1;
      end
      fec_valid = 1'b1;
      fec_data = beat_value;
      if (fec_ready === 1'b1) begin
        beats_sent++;
        beat_loaded = 1'b0;
      end else if (!core_reset_now && !core_reset_before) begin
        refused_beats++;
        if (refused_beats == 1)
          fail($sformatf("cycle %0d: beat %0d refused, fec_ready low although the case keeps the FIFO %0d beats short of full",
                         cycle, beats_sent, FIFO_SPARE_BEATS));
      end
    end else begin
      fec_valid = 1'b0;
      fec_data = '0;
    end
  endtask

  // FREQUENCY WORD
  int freq_index = 0;
  bit freq_known = 1'b0;
  logic [23:0] freq_last = '0;
  int freq_applied = 0;

  task automatic drive_frequency();
    freq_valid = 1'b0;
    while (freq_index < freq_cycle.size() && freq_cycle[freq_index] <= cycle) begin
      freq_valid = 1'b1;
      freq_word = freq_value[freq_index];
      if (test_name == "sign" && freq_known)
        judge_phase();
      freq_known = 1'b1;
      freq_last = freq_value[freq_index];
      freq_applied = cycle + FREQ_LATENCY;
      restart_phase();
      freq_index++;
    end
  endtask

  // PHASE MEASUREMENT
  // Index 0 is the X polarization and 1 the Y polarization.
  real phase_total [0:1];
  int phase_pairs [0:1];
  int phase_runs [0:1];
  bit phase_open [0:1];
  int phase_last_i [0:1];
  int phase_last_q [0:1];

  function automatic void restart_phase();
    for (int pol = 0; pol < 2; pol++) begin
      phase_total[pol] = 0.0;
      phase_pairs[pol] = 0;
      phase_runs[pol] = 0;
      phase_open[pol] = 1'b0;
      phase_last_i[pol] = 0;
      phase_last_q[pol] = 0;
    end
  endfunction

  function automatic int code_of(input logic [PORT_BITS-1:0] word, input int rail, input int lane);
    logic [7:0] code;
    code = word[(3 - rail) * RAIL_BITS + 8 * lane +: 8];
    return int'($signed(code));
  endfunction

  function automatic void measure_phase(input logic [PORT_BITS-1:0] word, input int burst_cycle);
    int sample_i;
    int sample_q;
    real dot_product;
    real cross_product;
    for (int pol = 0; pol < 2; pol++) begin
      if (burst_cycle == 0 || !freq_known || cycle < freq_applied)
        phase_open[pol] = 1'b0;
    end
    if (!freq_known || cycle < freq_applied)
      return;
    for (int pol = 0; pol < 2; pol++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sample_i = code_of(word, 2 * pol, lane);
        sample_q = code_of(word, 2 * pol + 1, lane);
        if (sample_i * sample_i + sample_q * sample_q < PHASE_MIN_CODE * PHASE_MIN_CODE) begin
          phase_open[pol] = 1'b0;
        end else begin
          if (phase_open[pol]) begin
            dot_product = real'(phase_last_i[pol] * sample_i + phase_last_q[pol] * sample_q);
            cross_product = real'(phase_last_i[pol] * sample_q - phase_last_q[pol] * sample_i);
            phase_total[pol] += $atan2(cross_product, dot_product);
            phase_pairs[pol]++;
          end else begin
            phase_runs[pol]++;
          end
          phase_open[pol] = 1'b1;
          phase_last_i[pol] = sample_i;
          phase_last_q[pol] = sample_q;
        end
      end
    end
  endfunction

  int phase_words = 0;

  // Over a run of samples the steps add up to the phase difference of its ends, so only the
  // two ends carry error. Each end is allowed PHASE_END_ERROR off the ideal rotation.
  function automatic void judge_phase();
    real nominal;
    real estimate;
    real bound;
    string name;
    nominal = 2.0 * PI * real'(int'($signed(freq_last))) / 16777216.0;
    if (phase_pairs[0] == 0 && phase_pairs[1] == 0) begin
      $display("note: frequency word %06h covers no burst sample", freq_last);
      return;
    end
    phase_words++;
    for (int pol = 0; pol < 2; pol++) begin
      name = pol == 0 ? "X" : "Y";
      if (phase_pairs[pol] < PHASE_MIN_PAIRS) begin
        fail($sformatf("phase of %s for word %06h measured over %0d sample pairs, fewer than %0d",
                       name, freq_last, phase_pairs[pol], PHASE_MIN_PAIRS));
      end else begin
        estimate = phase_total[pol] / phase_pairs[pol];
        bound = 2.0 * PHASE_END_ERROR * phase_runs[pol] / phase_pairs[pol];
        $display("phase advance of %s for word %06h: %.7f rad per sample over %0d pairs in %0d runs, nominal %.7f, bound %.7f",
                 name, freq_last, estimate, phase_pairs[pol], phase_runs[pol], nominal, bound);
        if (nominal != 0.0 && (estimate > 0.0) != (nominal > 0.0))
          fail($sformatf("%s rotates by exp(%sj phi) for word %06h, against the sign of the word",
                         name, estimate > 0.0 ? "+" : "-", freq_last));
        else if (estimate - nominal > bound || nominal - estimate > bound)
          fail($sformatf("%s advances %.7f rad per sample for word %06h, off the nominal %.7f by more than %.7f",
                         name, estimate, freq_last, nominal, bound));
      end
    end
  endfunction

  function automatic void finish_phase();
    foreach (access_addr[index])
      if (access_write[index] && access_addr[index] == 12'h014 && access_data[index] != 0)
        fail("the sign case writes FREQ_TRIM, which the phase measurement leaves out");
    if (freq_known)
      judge_phase();
    if (phase_words == 0)
      fail("the sign case has no frequency word that covers a burst, so the phase is not measured");
  endfunction

  // DAC PORT CHECK
  int first_burst_cycle = -1;
  int mismatch_cycles = 0;
  int first_mismatch = -1;

  function automatic string rail_name(input int rail);
    case (rail)
      0: return "XI";
      1: return "XQ";
      2: return "YI";
      default: return "YQ";
    endcase
  endfunction

  function automatic void report_mismatch(input logic [PORT_BITS-1:0] expected, input logic [PORT_BITS-1:0] seen,
                                          input int burst_cycle);
    string detail;
    int count;
    detail = "";
    count = 0;
    for (int rail = 0; rail < 4; rail++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (seen[(3 - rail) * RAIL_BITS + 8 * lane +: 8] !== expected[(3 - rail) * RAIL_BITS + 8 * lane +: 8]) begin
          count++;
          if (count <= SHOWN_CODES)
            detail = {detail, $sformatf(" %s lane %0d expected %0d seen %0d;", rail_name(rail), lane,
                                        code_of(expected, rail, lane), code_of(seen, rail, lane))};
        end
      end
    end
    mismatch_cycles++;
    fail($sformatf("cycle %0d, burst %0d from cycle %0d, burst cycle %0d: %0d DAC codes mismatch:%s",
                   cycle, burst_number, burst_start, burst_cycle, count, detail));
    if (first_mismatch < 0) begin
      first_mismatch = cycle;
      $display("  expected %h", expected);
      $display("  seen     %h", seen);
    end
  endfunction

  task automatic check_core_outputs();
    logic [PORT_BITS-1:0] seen;
    logic [PORT_BITS-1:0] expected;
    int burst_cycle;
    seen = {dac_xi, dac_xq, dac_yi, dac_yq};
    if ($isunknown(seen) || $isunknown(dac_burst) || $isunknown(fec_ready) || $isunknown(grant_ready))
      fail($sformatf("cycle %0d: unknown output, dac_burst %b fec_ready %b grant_ready %b DAC %h",
                     cycle, dac_burst, fec_ready, grant_ready, seen));
    if (core_reset_now || core_reset_before) begin
      if (dac_burst !== 1'b0 || seen !== '0)
        fail($sformatf("cycle %0d: DAC port active in or just after a core reset, dac_burst %b", cycle, dac_burst));
      if (fec_ready !== 1'b0 || grant_ready !== 1'b0)
        fail($sformatf("cycle %0d: fec_ready %b grant_ready %b in or just after a core reset", cycle, fec_ready, grant_ready));
    end
    if (!started || cycle < 0)
      return;
    if (burst_loaded && cycle >= burst_start) begin
      burst_cycle = cycle - burst_start;
      next_port_word(expected);
      if (dac_burst !== 1'b1)
        fail($sformatf("cycle %0d: dac_burst %b inside burst %0d from cycle %0d, burst cycle %0d",
                       cycle, dac_burst, burst_number, burst_start, burst_cycle));
      if (seen !== expected)
        report_mismatch(expected, seen, burst_cycle);
      if (test_name == "sign")
        measure_phase(seen, burst_cycle);
      if (burst_cycle == burst_length - 1)
        next_burst();
    end else begin
      if (dac_burst !== 1'b0)
        fail($sformatf("cycle %0d: dac_burst %b outside every burst", cycle, dac_burst));
      if (seen !== '0)
        fail($sformatf("cycle %0d: DAC codes not zero outside a burst: %h", cycle, seen));
    end
    if (dac_burst === 1'b1 && first_burst_cycle < 0)
      first_burst_cycle = cycle;
  endtask

  // CORE SIDE
  // Outputs are sampled and inputs driven at the falling edge, half a cycle clear of the
  // edge at which the block samples them, so RTL and netlist runs see the same cycles.
  always @(negedge clk_core) begin
    burst_seen_last = started && cycle >= 0 && dac_burst === 1'b1;
    if (core_checks_on && !finished)
      check_core_outputs();
    if (started && cycle >= 0 && !finished) begin
      drive_grants();
      drive_beats();
      drive_frequency();
      if (cycle >= end_cycle)
        finish_run();
    end
  end

  // RESET EVENTS
  initial begin : core_resets
    wait (started);
    for (int index = 0; index < core_reset_cycle.size(); index++) begin
      do @(negedge clk_core); while (cycle < core_reset_cycle[index]);
      rst_core_n = 1'b0;
      synced = 1'b0;
      #(real'(core_reset_ps[index]));
      rst_core_n = 1'b1;
    end
  end

  initial begin : cfg_resets
    wait (started);
    for (int index = 0; index < cfg_reset_cycle.size(); index++) begin
      do @(negedge clk_core); while (cycle < cfg_reset_cycle[index]);
      rst_cfg_n = 1'b0;
      #(real'(cfg_reset_ps[index]));
      rst_cfg_n = 1'b1;
    end
  end

  // REGISTER PORT
  int access_index = 0;
  bit access_active = 1'b0;
  int access_wait = 0;
  bit ack_before = 1'b0;
  bit request_before = 1'b0;

  function automatic string access_name(input int index);
    string kind;
    kind = "read";
    if (access_write[index])
      kind = "write";
    return $sformatf("register %s 0x%03h of cycle %0d", kind, access_addr[index], access_cycle[index]);
  endfunction

  function automatic void complete_access();
    if (cfg_err !== access_error[access_index])
      fail($sformatf("%s: cfg_err %b, expected %0d", access_name(access_index), cfg_err, access_error[access_index]));
    if (access_write[access_index] || cfg_err !== 1'b0) begin
      if (cfg_rdata !== '0)
        fail($sformatf("%s: read data %h with a write or an error, expected 0", access_name(access_index), cfg_rdata));
    end else if (!access_any[access_index] && !access_error[access_index] && cfg_rdata !== access_data[access_index]) begin
      fail($sformatf("%s: read data %h, expected %h", access_name(access_index), cfg_rdata, access_data[access_index]));
    end
  endfunction

  task automatic check_cfg_outputs();
    if ($isunknown(cfg_ack) || $isunknown(cfg_err))
      fail($sformatf("cycle %0d: unknown cfg_ack %b or cfg_err %b", cycle, cfg_ack, cfg_err));
    if ((cfg_reset_now || cfg_reset_before) && cfg_ack !== 1'b0)
      fail($sformatf("cycle %0d: cfg_ack high in a configuration reset", cycle));
    if (cfg_ack === 1'b1 && ack_before)
      fail($sformatf("cycle %0d: cfg_ack high in two clk_cfg cycles in a row", cycle));
    if (cfg_ack === 1'b1 && !request_before)
      fail($sformatf("cycle %0d: cfg_ack without a request", cycle));
  endtask

  task automatic serve_accesses();
    if (!rst_cfg_n || cfg_reset_now) begin
      if (access_active) begin
        $display("note: %s abandoned by a configuration reset", access_name(access_index));
        access_index++;
        access_active = 1'b0;
      end
      cfg_req = 1'b0;
      return;
    end
    if (access_active && cfg_ack === 1'b1) begin
      complete_access();
      access_index++;
      access_active = 1'b0;
    end
    if (access_active) begin
      // A held access may wait for the link as long as the core stays in reset.
      access_wait = core_reset_now ? 0 : access_wait + 1;
      if (access_wait > ACCESS_LIMIT)
        stop_run($sformatf("%s: no cfg_ack within %0d clk_cfg cycles, time-out", access_name(access_index), ACCESS_LIMIT));
    end
    if (!access_active && started && access_index < access_cycle.size() && cycle > access_cycle[access_index]) begin
      cfg_write = access_write[access_index];
      cfg_addr = access_addr[access_index];
      cfg_wdata = access_write[access_index] ? access_data[access_index] : '0;
      access_active = 1'b1;
      access_wait = 0;
    end
    cfg_req = access_active;
  endtask

  always @(negedge clk_cfg) begin
    if (cfg_checks_on && !finished)
      check_cfg_outputs();
    if (!finished)
      serve_accesses();
    ack_before = cfg_ack === 1'b1;
    request_before = cfg_req;
  end

  // END OF RUN
  task automatic report_figures();
    int latency;
    real rate;
    latency = -1;
    foreach (start_cycles[index])
      if (start_cycles[index] <= first_burst_cycle)
        if (latency < 0 || first_burst_cycle - start_cycles[index] < latency)
          latency = first_burst_cycle - start_cycles[index];
    if (burst_cycles_seen == 0 || burst_time_ps <= 0.0)
      fail("workload: no burst seen, so no symbol rate");
    else begin
      rate = $floor(real'(burst_cycles_seen) * (LANES / 2) / burst_time_ps * 1.0e9) / 1.0e3;
      $display("FIGURE symbol_rate_mbd %.3f", rate);
    end
    $display("FIGURE lanes %0d", $bits(dac_xi) / 8);
    if (latency < 0)
      fail("workload: no synchronized grant starts before the first burst, so no start latency");
    else
      $display("FIGURE start_latency_cycles %0d", latency);
  endtask

  task automatic finish_run();
    finished = 1'b1;
    if (access_active || access_index < access_cycle.size())
      fail($sformatf("END at cycle %0d with %0d register accesses not completed", cycle, access_cycle.size() - access_index));
    if (grant_index < grant_cycle.size())
      fail($sformatf("END at cycle %0d with %0d grants not accepted", cycle, grant_cycle.size() - grant_index));
    if (beats_sent < beats_released)
      fail($sformatf("END at cycle %0d with %0d released beats not accepted", cycle, beats_released - beats_sent));
    if (refused_beats > 0)
      fail($sformatf("END at cycle %0d: %0d cycles with a released beat refused", cycle, refused_beats));
    if (burst_loaded)
      fail($sformatf("END at cycle %0d before burst %0d from cycle %0d has been sent", cycle, burst_number, burst_start));
    if (mismatch_cycles > 0)
      $display("DAC words mismatched in %0d cycles, the first in cycle %0d", mismatch_cycles, first_mismatch);
    $display("checked %0d bursts, %0d burst cycles, %0d grants, %0d beats, %0d register accesses",
             burst_number + (burst_loaded ? 0 : 1), burst_cycles_seen, grant_index, beats_sent, access_index);
    if (test_name == "workload")
      report_figures();
    if (test_name == "sign")
      finish_phase();
    verdict();
  endtask

  // WATCHDOG
  initial begin : watchdog
    wait (started);
    #(real'(end_cycle + END_MARGIN) * period_ns * 1000.0);
    stop_run($sformatf("watchdog time-out at cycle %0d, END is cycle %0d", cycle, end_cycle));
  end

  // RUN
  task automatic open_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      stop_run("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    if (period_ns <= 0.0) begin
      stop_run("+period_ns must be positive");
      return;
    end
    case_folder = {`UTX_CASES, "/", test_name};
    read_stimulus({case_folder, "/stim.txt"});
    if (finished)
      return;
    payload_file = $fopen({case_folder, "/payload.hex"}, "r");
    if (payload_file == 0) begin
      stop_run($sformatf("cannot open %s/payload.hex", case_folder));
      return;
    end
    burst_file = $fopen({case_folder, "/expect.txt"}, "r");
    if (burst_file == 0) begin
      stop_run($sformatf("cannot open %s/expect.txt", case_folder));
      return;
    end
    next_burst();
  endtask

  initial begin : run
    restart_phase();
    open_case();
    if (!finished) begin
      $display("run %s from %s: clk_core %.4f ns, %0d lanes, %0d grants, %0d beat releases, %0d register accesses, END at cycle %0d",
               test_name, case_folder, period_ns, LANES, grant_cycle.size(), beats_cycle.size(), access_cycle.size(), end_cycle);

      // The core_reset run holds the first half of the initial reset in test mode, where the
      // reset synchronizers are bypassed, and leaves test mode while both resets are still low.
      if (test_name == "core_reset") begin
        test_mode = 1'b1;
        repeat (CFG_RESET_CYCLES / 2) @(posedge clk_cfg);
        @(negedge clk_cfg);
        test_mode = 1'b0;
        repeat (CFG_RESET_CYCLES / 2) @(posedge clk_cfg);
      end else begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
      end
      @(negedge clk_cfg);
      rst_cfg_n = 1'b1;
      @(negedge clk_core);
      rst_core_n = 1'b1;
      started = 1'b1;
    end
  end

endmodule
