`timescale 1ns/1ps

module te_tile_tb;

  localparam int LANES = 16;
  localparam int ROWS = 16;
  localparam int MAC_LANES = te_pkg::MAC_LANES;

  // tile timing by lane count, in edges after the word is sampled at the pins
  localparam int ACC_EDGE = (MAC_LANES == 16) ? 6 : 7;
  localparam int ISSUE_GAP = (MAC_LANES == 16) ? 1 : 2;
  localparam int REWRITE_EDGE = (MAC_LANES == 16) ? 2 : 3;

  localparam int RESET_CYCLES = 8;
  localparam int RESETS = 32;
  localparam int QUIET_EDGES = 8;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam int MAX_PRINTED = 20;

  real period_ns;
  int seed;
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;
  logic spine_valid = 1'b0;
  logic spine_half = 1'b0;
  logic [511:0] spine_data = '0;
  logic cw_valid = 1'b0;
  logic cw_half = 1'b0;
  logic cw_end = 1'b0;
  logic [4:0] cw_count = '0;
  logic [3:0] cw_row = '0;
  logic [95:0] cw_zero = '0;
  logic [127:0] cw_weight = '0;
  logic res_valid;
  logic [3:0] res_row = '0;
  logic [31:0] res_sum;
  logic res_clear = 1'b0;
  logic res_error;

  te_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .spine_valid (spine_valid),
    .spine_half  (spine_half),
    .spine_data  (spine_data),
    .cw_valid    (cw_valid),
    .cw_half     (cw_half),
    .cw_end      (cw_end),
    .cw_count    (cw_count),
    .cw_row      (cw_row),
    .cw_zero     (cw_zero),
    .cw_weight   (cw_weight),
    .res_valid   (res_valid),
    .res_row     (res_row),
    .res_sum     (res_sum),
    .res_clear   (res_clear),
    .res_error   (res_error)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8928;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // bench state
  longint edge_number = 0;
  int errors = 0;
  bit finished = 1'b0;
  int vectors_read = 0;
  int reset_reads = 0;
  int words_sent = 0;

  task automatic fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= MAX_PRINTED)
      $display("BENCH FAIL seed=%0d: %s (edge %0d)", seed, message, edge_number);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    if (errors == 0 && (vectors_read == 0 || reset_reads == 0))
      fail($sformatf("the run read %0d vectors and %0d rows during resets, so it proved nothing", vectors_read, reset_reads));
    finished = 1'b1;
    $display("tile run: %0d words, %0d vectors read, %0d rows read while a reset cleared a sum", words_sent, vectors_read, reset_reads);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL seed=%0d: %0d errors", seed, errors);
    $finish;
  endtask

  // reference of the tile ports
  typedef struct {
    longint     sampled;
    bit         half;
    bit         last;
    int         count;
    int         row;
    logic [5:0] zero [LANES];
    logic [7:0] weight [LANES];
    logic [31:0] sum;
    bit         error;
  } word_t;

  word_t pending [$];
  logic [511:0] window [2];
  bit window_known [2];
  logic [31:0] accumulator [ROWS];
  logic [31:0] shadow [ROWS];
  logic [31:0] live_accumulator [ROWS] = '{default: '0};
  bit model_known = 1'b0;
  bit model_valid = 1'b0;
  bit reset_q = 1'b0;
  bit reset_q_known = 1'b0;
  bit in_reset_model = 1'b0;

  bit expect_known = 1'b0;
  bit expect_sum_known = 1'b0;
  logic [31:0] expect_sum = '0;
  logic [3:0] res_row_seen = '0;
  bit expect_valid = 1'b0;
  bit expect_error = 1'b0;
  bit expect_sum_live = 1'b0;

  function automatic word_t scored(input word_t word);
    int position;
    logic signed [31:0] total;
    total = '0;
    position = 0;
    word.error = 1'b0;
    if (word.count <= LANES) begin
      for (int lane = 0; lane < word.count; lane++) begin
        position = (lane == 0) ? int'(word.zero[0]) : position + 1 + int'(word.zero[lane]);
        if (position > 63) begin
          word.error = 1'b1;
          break;
        end
        total += 32'(signed'(word.weight[lane])) * 32'(signed'(window[word.half][8 * position +: 8]));
      end
    end
    word.sum = total;
    return word;
  endfunction

  always @(posedge core_clk) begin
    bit in_reset;
    bit load;
    bit error_next;
    logic [31:0] sum_next;
    bit sum_live;
    bit sum_known;
    word_t word;
    edge_number++;

    // outputs present before this edge
    if (expect_sum_known) begin
      if (res_sum !== expect_sum)
        fail($sformatf("res_sum %h, expected %h (shadow row %0d)", res_sum, expect_sum, res_row_seen));
      else if (expect_sum_live)
        reset_reads++;
    end
    if (expect_known) begin
      if (res_valid !== expect_valid)
        fail($sformatf("res_valid %b, expected %b", res_valid, expect_valid));
      if (res_error !== expect_error)
        fail($sformatf("res_error %b, expected %b", res_error, expect_error));
    end

    // res_sum shows the shadow row sampled here, before this edge changes the shadow
    sum_next = shadow[res_row];
    sum_known = model_known;
    sum_live = in_reset_model && live_accumulator[res_row] != '0;
    res_row_seen = res_row;

    // the reset is registered once at the tile's pin
    in_reset = !reset_q;
    in_reset_model = in_reset && reset_q_known;
    error_next = 1'b0;
    if (!reset_q_known) begin
      model_known = 1'b0;
      pending.delete();
      window_known[0] = 1'b0;
      window_known[1] = 1'b0;
    end else if (in_reset) begin
      for (int row = 0; row < ROWS; row++) begin
        accumulator[row] = '0;
        shadow[row] = '0;
      end
      model_valid = 1'b0;
      model_known = 1'b1;
      pending.delete();
      window_known[0] = 1'b0;
      window_known[1] = 1'b0;
    end else begin
      if (spine_valid) begin
        window[spine_half] = spine_data;
        window_known[spine_half] = 1'b1;
      end
      if (cw_valid) begin
        word.sampled = edge_number;
        word.half = cw_half;
        word.last = cw_end;
        word.count = int'(cw_count);
        word.row = int'(cw_row);
        for (int lane = 0; lane < LANES; lane++) begin
          word.zero[lane] = cw_zero[6 * lane +: 6];
          word.weight[lane] = cw_weight[8 * lane +: 8];
        end
        word.sum = '0;
        word.error = 1'b0;
        pending.push_back(word);
      end

      load = 1'b0;
      foreach (pending[index]) begin
        if (pending[index].sampled + 1 == edge_number) begin
          if (!window_known[pending[index].half])
            fail($sformatf("bench error: a word reads window half %0d before a chunk was written there", pending[index].half));
          pending[index] = scored(pending[index]);
        end
        if (pending[index].sampled + 2 == edge_number && pending[index].error)
          error_next = 1'b1;
        if (pending[index].sampled + ACC_EDGE == edge_number) begin
          accumulator[pending[index].row] += pending[index].sum;
          if (pending[index].last) begin
            for (int row = 0; row < ROWS; row++) begin
              shadow[row] = accumulator[row];
              accumulator[row] = '0;
            end
            load = 1'b1;
          end
        end
      end
      while (pending.size() != 0 && pending[0].sampled + ACC_EDGE <= edge_number)
        void'(pending.pop_front());

      // a load at the same edge as res_clear wins
      if (load)
        model_valid = 1'b1;
      else if (res_clear)
        model_valid = 1'b0;
      for (int row = 0; row < ROWS; row++)
        live_accumulator[row] = accumulator[row];
    end

    reset_q = core_rst_n;
    reset_q_known = 1'b1;
    expect_known = model_known;
    expect_sum_known = sum_known && model_known;
    expect_sum = sum_next;
    expect_sum_live = sum_live;
    expect_valid = model_valid;
    expect_error = error_next;

    if (edge_number >= WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // stimulus
  typedef enum { RUN, RESET, SETTLE } phase_t;

  phase_t phase = RESET;
  int phase_left = RESET_CYCLES;
  int resets_done = 0;
  int chunk_words_left = 0;
  bit current_half = 1'b0;
  bit next_half = 1'b0;
  longint last_read_edge [2] = '{0, 0};
  longint last_word_edge = 0;
  int vector_left = 0;
  bit shadow_busy = 1'b0;
  bit reading = 1'b0;
  int read_row = 0;
  int reset_row = 0;
  int reset_length = 0;
  int watch_row = 0;
  bit first_edge = 1'b0;

  function automatic logic [511:0] random_chunk();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  // Lanes are placed on rising positions inside the chunk. One word in 32
  // has a count over 16, and one in 32 takes random runs, which mostly pass
  // byte 63.
  task automatic drive_word(input bit last, input bit quiet);
    int count;
    int position;
    int step;
    int kind;
    kind = $urandom_range(31);
    count = (kind == 0) ? $urandom_range(31, 17) : $urandom_range(16, 0);
    cw_count = 5'(count);
    cw_row = ($urandom_range(3) == 0) ? cw_row : 4'($urandom);
    if (quiet && cw_row == 4'(watch_row))
      cw_row = cw_row + 4'd1;
    cw_weight = {$urandom, $urandom, $urandom, $urandom};
    position = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (kind == 1 || lane >= count) begin
        step = $urandom_range(63);
      end else begin
        step = 63 - position - (count - lane);
        step = $urandom_range($urandom_range(1) ? step : step / 2, 0);
        if ($urandom_range(3) == 0)
          step = 0;
      end
      cw_zero[6 * lane +: 6] = 6'(step);
      position = position + 1 + step;
    end
    cw_valid = 1'b1;
    cw_half = current_half;
    cw_end = last;
    words_sent++;
  endtask

  task automatic drive_junk();
    cw_valid = 1'($urandom);
    cw_half = 1'($urandom);
    cw_end = 1'($urandom);
    cw_count = 5'($urandom);
    cw_row = 4'($urandom);
    cw_zero = {$urandom, $urandom, $urandom};
    cw_weight = {$urandom, $urandom, $urandom, $urandom};
    spine_valid = 1'($urandom);
    spine_half = 1'($urandom);
    spine_data = random_chunk();
    res_clear = 1'($urandom);
  endtask

  // The shadow row read at the second edge of the tile's reset shows whether
  // the first edge cleared it. Each reset watches its own row there, one that
  // holds a sum and that no word in flight writes. The other edges of the
  // reset go round the rows that held a sum.
  function automatic logic [3:0] row_to_watch();
    if (phase_left == reset_length - 2)
      return 4'(watch_row);
    for (int step = 0; step < ROWS; step++) begin
      reset_row = (reset_row + 1) % ROWS;
      if (live_accumulator[reset_row] != '0)
        return 4'(reset_row);
    end
    return 4'($urandom);
  endfunction

  always @(negedge core_clk) begin
    longint next_edge;
    next_edge = edge_number + 1;
    scan_in = 2'($urandom);
    cw_valid = 1'b0;
    cw_end = 1'b0;
    spine_valid = 1'b0;
    res_clear = 1'b0;

    case (phase)
      RESET: begin
        core_rst_n = 1'b0;
        drive_junk();
        res_row = row_to_watch();
        phase_left--;
        if (phase_left == 0)
          phase = SETTLE;
      end

      // core_rst_n is high again, but the tile's own reset register still holds it
      SETTLE: begin
        core_rst_n = 1'b1;
        drive_junk();
        res_row = row_to_watch();
        phase = RUN;
        phase_left = $urandom_range(260, 60);
        watch_row = resets_done % ROWS;
        chunk_words_left = 0;
        next_half = 1'b0;
        last_read_edge = '{0, 0};
        vector_left = $urandom_range(40, 1);
        shadow_busy = 1'b0;
        reading = 1'b0;
        first_edge = 1'b1;
        if (resets_done == RESETS)
          phase_left = 300;
      end

      RUN: begin
        bit quiet;
        core_rst_n = 1'b1;
        quiet = phase_left <= QUIET_EDGES;

        // chunk into the free half
        if (chunk_words_left == 0 && next_edge >= last_read_edge[next_half] + REWRITE_EDGE) begin
          spine_valid = 1'b1;
          spine_half = next_half;
          spine_data = random_chunk();
          current_half = next_half;
          next_half = !next_half;
          chunk_words_left = $urandom_range(12, 1);
        end

        // words, the first one at the chunk's own edge and at the first edge out of reset
        if (chunk_words_left != 0 && next_edge >= last_word_edge + ISSUE_GAP && ($urandom_range(7) != 0 || first_edge)
            && !(vector_left == 1 && (shadow_busy || quiet))) begin
          drive_word(vector_left == 1, quiet);
          last_read_edge[current_half] = next_edge;
          last_word_edge = next_edge;
          chunk_words_left--;
          if (vector_left == 1) begin
            shadow_busy = 1'b1;
            vector_left = $urandom_range(40, 1);
          end else begin
            vector_left--;
          end
        end

        // shadow readout
        if (reading) begin
          if (read_row < ROWS) begin
            res_row = 4'(read_row);
            read_row++;
          end else begin
            res_clear = 1'b1;
            reading = 1'b0;
            shadow_busy = 1'b0;
            vectors_read++;
          end
        end else begin
          res_row = 4'($urandom);
          if (model_valid && shadow_busy) begin
            reading = 1'b1;
            read_row = 0;
          end
        end

        first_edge = 1'b0;
        phase_left--;
        if (phase_left == 0) begin
          if (resets_done == RESETS) begin
            finish_run();
          end else if (live_accumulator[watch_row] == '0) begin
            phase_left = QUIET_EDGES + $urandom_range(20, 1);
          end else begin
            resets_done++;
            phase = RESET;
            reset_length = RESET_CYCLES + $urandom_range(3);
            phase_left = reset_length;
          end
        end
      end
    endcase
  end

endmodule
