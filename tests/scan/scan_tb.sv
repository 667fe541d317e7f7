`timescale 1ps/1ps

module scan_tb;

  // The level's design JSON defines UTX_LANES and UTX_TOP, and the build stops on either of
  // them undefined.
  localparam int LANES = `UTX_LANES;
  localparam int RAIL_BITS = 8 * LANES;
  localparam int CHAINS = 16;
  localparam int CORE_CHAINS = 15;           // chains 0 to 14 on clk_core, 15 on clk_cfg
  localparam int SHIFT_HALF_PS = 5000;       // 10 ns shift clock of both domains
  localparam int THROUGH_BITS = 128;         // bits compared at each chain's output after the flush
  localparam int MAX_CYCLES = 16384;
  localparam int MATCH_BITS = 32;            // shortest run that names a measured length
  localparam int SHOWN_MISSES = 40;

  // PORTS
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b1;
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
  logic rst_cfg_n = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire cfg_err;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // MISSES
  int misses = 0;

  function automatic void miss(input string text);
    misses++;
    if (misses <= SHOWN_MISSES) begin
      $display("MISS %s", text);
    end
  endfunction

  // CHAIN LISTING
  int length [CHAINS];
  int listed_flops = 0;

  task automatic read_listing();
    string path;
    string line;
    int file;
    int chain;
    int position;
    string name;

    if (!$value$plusargs("chains=%s", path)) begin
      miss("no +chains= listing given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      miss($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3 || chain < 0 || chain >= CHAINS) begin
        miss($sformatf("unparsed listing line: %s", line));
      end else if (position != length[chain] + 1) begin
        miss($sformatf("chain %0d lists position %0d after %0d", chain, position, length[chain]));
      end else begin
        length[chain] = position;
        listed_flops++;
      end
    end
    $fclose(file);
  endtask

  // The netlist writer counts the scan flops, so that a flop outside every chain is seen.
  task automatic check_flop_count();
    string path;
    int file;
    int count;

    if (!$value$plusargs("flops=%s", path)) begin
      miss("no +flops= count given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1) begin
      miss($sformatf("cannot read the scan flop count from %s", path));
      return;
    end
    $fclose(file);
    $display("INFO %0d scan flops in the netlist, %0d in the chain listing", count, listed_flops);
    if (count != listed_flops) begin
      miss($sformatf("the netlist has %0d scan flops, the chains list %0d", count, listed_flops));
    end
  endtask

  // SHIFT
  // scan_in changes half a period after each rising edge, and scan_out is sampled just before
  // the next change, so entry k of a history holds the input taken at edge k and the output
  // after it. A chain of n flops then gives out[k] = in[k-n+1], inverted when n is odd.
  logic shift_in [CHAINS][MAX_CYCLES];
  logic shift_out [CHAINS][MAX_CYCLES];
  int cycles [CHAINS];
  int seed = 32'h5ca1ab1e;

  task automatic shift(input bit core, input int count);
    bit value;

    for (int k = 0; k < count; k++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain < CORE_CHAINS) == core) begin
          value = $random(seed);
          scan_in[chain] = value;
          shift_in[chain][k] = value;
        end
      end
      #(SHIFT_HALF_PS);
      if (core) begin
        clk_core = 1'b1;
      end else begin
        clk_cfg = 1'b1;
      end
      #(SHIFT_HALF_PS);
      if (core) begin
        clk_core = 1'b0;
      end else begin
        clk_cfg = 1'b0;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain < CORE_CHAINS) == core) begin
          shift_out[chain][k] = scan_out[chain];
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain < CORE_CHAINS) == core) begin
        cycles[chain] = count;
      end
    end
  endtask

  // JUDGING
  function automatic string clock_name(input int chain);
    if (chain < CORE_CHAINS) begin
      return "clk_core";
    end
    return "clk_cfg";
  endfunction

  function automatic string polarity_name(input bit invert);
    if (invert) begin
      return "inverted";
    end
    return "not inverted";
  endfunction

  // Bits at the output of chain that differ from the input of source, delayed by flops stages.
  function automatic int wrong_bits(input int source, input int chain, input int flops, input bit invert);
    int wrong = 0;

    for (int k = flops - 1; k < cycles[chain]; k++) begin
      if (shift_out[chain][k] !== (shift_in[source][k - flops + 1] ^ invert)) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  function automatic void judge(input int chain);
    int flops = length[chain];
    bit invert = flops[0];
    int wrong;
    bit found = 1'b0;

    if (flops == 0) begin
      miss($sformatf("chain %0d has no flops in the listing", chain));
      return;
    end
    wrong = wrong_bits(chain, chain, flops, invert);
    if (wrong == 0) begin
      $display("INFO chain %0d: %0d flops on %s, %0d bits through, %s", chain, flops,
               clock_name(chain), cycles[chain] - flops + 1, polarity_name(invert));
      return;
    end
    miss($sformatf("chain %0d: %0d of %0d bits wrong at scan_out for the %0d listed flops",
                   chain, wrong, cycles[chain] - flops + 1, flops));

    // Name the input, length and polarity that the output does follow, if any.
    for (int source = 0; source < CHAINS; source++) begin
      if (clock_name(source) == clock_name(chain)) begin
        for (int measured = 1; measured <= cycles[chain] - MATCH_BITS + 1; measured++) begin
          for (int polarity = 0; polarity < 2; polarity++) begin
            if (!found && wrong_bits(source, chain, measured, polarity[0]) == 0) begin
              miss($sformatf("chain %0d: scan_out follows scan_in[%0d] through %0d stages, %s",
                             chain, source, measured, polarity_name(polarity[0])));
              found = 1'b1;
            end
          end
        end
      end
    end
    if (!found) begin
      miss($sformatf("chain %0d: scan_out follows no scan input within %0d stages", chain,
                     cycles[chain] - MATCH_BITS + 1));
    end
  endfunction

  // SEQUENCE
  // Each domain shifts with the other clock stopped, so a flop on the wrong clock breaks its
  // chain. Resets stay high, since in test mode they reach the flops without synchronizers.
  int longest_core = 0;

  initial begin
    read_listing();
    check_flop_count();
    for (int chain = 0; chain < CORE_CHAINS; chain++) begin
      if (length[chain] > longest_core) begin
        longest_core = length[chain];
      end
    end
    if (longest_core + THROUGH_BITS > MAX_CYCLES || length[CHAINS - 1] + THROUGH_BITS > MAX_CYCLES) begin
      miss($sformatf("a chain is longer than %0d flops", MAX_CYCLES - THROUGH_BITS));
    end else begin
      shift(1'b1, longest_core + THROUGH_BITS);
      shift(1'b0, length[CHAINS - 1] + THROUGH_BITS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        judge(chain);
      end
    end

    if (misses > SHOWN_MISSES) begin
      $display("INFO %0d further misses not shown", misses - SHOWN_MISSES);
    end
    if (misses == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d", misses);
    end
    $finish;
  end

endmodule
