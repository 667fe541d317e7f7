// Payload FIFO of 512 words, even words in u_fifo0 and odd words in u_fifo1.
module utx_payload_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fec_data,
  input  logic        fec_valid,
  output logic        fec_ready,
  output logic        word_received,  // a fourth beat was taken in the last cycle
  output logic        word_avail,
  input  logic        word_pop,
  input  logic [15:0] skip_words,   // words owed at the head of the stream
  output logic [63:0] word_data,
  output logic        word_data_valid
);

  // BEAT PACKING

  logic        beat_taken;
  logic [1:0]  beat_count;
  logic [47:0] packed_beats;     // first three beats of the word

  assign beat_taken = fec_valid && fec_ready;

  // The slot of the next beat loads fec_data in every cycle, whether or not the beat is
  // taken, because fec_valid arrives late in the cycle. The count moves on only with a
  // taken beat, so the slot keeps the beat that was taken last.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (beat_count == 2'(slot)) begin
        packed_beats[16*slot +: 16] <= fec_data;
      end
    end
  end

  // HOLDING REGISTER

  logic        hold_valid;
  logic        hold_write;
  logic        hold_kept;
  logic [63:0] hold_word;

  assign hold_kept = hold_valid && !hold_write;

  // Likewise the holding register loads at the fourth slot while fec_ready is high, which
  // there means that it is empty, and a load without a taken beat is repeated.
  always_ff @(posedge clk) begin
    if ((beat_count == 2'd3) && fec_ready) begin
      hold_word <= {fec_data, packed_beats};
    end
  end

  // POINTERS
  // The balance is the stored words less the words owed at the head. Owed words are
  // removed in bulk as soon as they are stored, which leaves max(balance, 0) words, so
  // a removal never changes the balance and its sign decides word_avail alone.
  logic               full;
  logic               write_ready;
  logic               pop_blocks_write;
  logic [8:0]         write_pointer;     // bit 0 selects the macro
  logic [8:0]         read_pointer;
  logic [9:0]         stored_words;
  logic [9:0]         kept_words;
  logic signed [16:0] balance;
  logic signed [16:0] balance_base;
  logic signed [16:0] balance_up;
  logic signed [16:0] balance_down;
  logic signed [16:0] balance_next;
  logic               avail_next;

  assign full = stored_words[9];
  assign kept_words = balance[16] ? 10'd0 : balance[9:0];

  // A read takes its macro first, and the held word waits one cycle
  assign write_ready = hold_valid && !full;
  assign pop_blocks_write = word_pop && (read_pointer[0] == write_pointer[0]);
  assign hold_write = write_ready && !pop_blocks_write;

  // The pop decides late in the cycle, so the three outcomes are formed ahead of it.
  assign balance_base = balance - 17'(skip_words);
  assign balance_up = balance_base + 17'sd1;
  assign balance_down = balance_base - 17'sd1;

  always_comb begin
    if (word_pop && !hold_write) begin
      balance_next = balance_down;
      avail_next = balance_base > 17'sd1;
    end else if (!word_pop && hold_write) begin
      balance_next = balance_up;
      avail_next = !balance_base[16];
    end else begin
      balance_next = balance_base;
      avail_next = balance_base > 17'sd0;
    end
  end

  // A taken beat, the pop and the macro write are all known late in the cycle, so the
  // pointers and the port state are formed for each outcome and selected last. The port
  // is ready unless the fourth beat is due while the holding register stays full.
  logic [8:0] write_pointer_up;
  logic [8:0] read_base;

  assign write_pointer_up = write_pointer + 9'd1;
  assign read_base = write_pointer - 9'(kept_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      word_received <= 1'b0;
      hold_valid <= 1'b0;
      write_pointer <= '0;
      read_pointer <= '0;
      stored_words <= '0;
      balance <= '0;
      word_avail <= 1'b0;
      fec_ready <= 1'b0;
    end else begin
      word_received <= beat_taken && (beat_count == 2'd3);
      if (beat_taken) begin
        beat_count <= beat_count + 2'd1;
        hold_valid <= (beat_count == 2'd3) || hold_kept;
        fec_ready <= !((beat_count == 2'd2) && hold_kept);
      end else begin
        hold_valid <= hold_kept;
        fec_ready <= !((beat_count == 2'd3) && hold_kept);
      end
      write_pointer <= hold_write ? write_pointer_up : write_pointer;
      read_pointer <= word_pop ? read_base + 9'd1 : read_base;
      stored_words <= kept_words + 10'(hold_write) - 10'(word_pop);
      balance <= balance_next;
      word_avail <= avail_next;
    end
  end

  // A pop comes only when no owed word is stored, so it reads the head
  assert property (@(posedge clk) disable iff (!rst_n) word_pop |-> (kept_words == stored_words));

  // The framer's grant port bounds the owed words, so the balance never wraps
  assert property (@(posedge clk) disable iff (!rst_n) balance >= -17'sd57342);

  // MACROS

  logic        read_fifo0;
  logic        read_fifo1;
  logic        write_fifo0;
  logic        write_fifo1;
  logic [63:0] fifo0_rdata;
  logic [63:0] fifo1_rdata;

  assign read_fifo0 = word_pop && !read_pointer[0];
  assign read_fifo1 = word_pop && read_pointer[0];
  assign write_fifo0 = hold_write && !write_pointer[0];
  assign write_fifo1 = hold_write && write_pointer[0];

  utx_sram_256x64 u_fifo0 (
    .clk   (clk),
    .ce    (read_fifo0 || write_fifo0),
    .we    (write_fifo0),
    .addr  (read_fifo0 ? read_pointer[8:1] : write_pointer[8:1]),
    .wdata (hold_word),
    .rdata (fifo0_rdata)
  );

  utx_sram_256x64 u_fifo1 (
    .clk   (clk),
    .ce    (read_fifo1 || write_fifo1),
    .we    (write_fifo1),
    .addr  (read_fifo1 ? read_pointer[8:1] : write_pointer[8:1]),
    .wdata (hold_word),
    .rdata (fifo1_rdata)
  );

  // READ DATA

  logic        read_pending;
  logic        read_macro;       // macro read in the previous cycle
  logic        data_macro;
  logic [63:0] fifo0_word;
  logic [63:0] fifo1_word;

  // Both macro outputs are registered before the select, because their clock-to-output leaves no room for logic
  always_ff @(posedge clk) begin
    fifo0_word <= fifo0_rdata;
    fifo1_word <= fifo1_rdata;
    read_macro <= read_pointer[0];
    data_macro <= read_macro;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      word_data_valid <= 1'b0;
    end else begin
      read_pending <= word_pop;
      word_data_valid <= read_pending;
    end
  end

  assign word_data = data_macro ? fifo1_word : fifo0_word;

endmodule
