`timescale 1ns/1ps

module latency_tb;

  localparam int TILES = 8;
  localparam int ROWS = 16;
  localparam int CHUNKS = 4;
  localparam int VECTORS = 2;
  localparam int WORDS = 2;
  localparam int READS = CHUNKS * VECTORS;
  localparam int TILE_WORDS = READS * WORDS;
  localparam int BEATS = 2 * READS + TILES * CHUNKS * WORDS + CHUNKS;

  // limits of the specification, in core_clk edges counted from the first event
  localparam int CHUNK_LIMIT = 6;
  localparam int WORD_LIMIT = 10;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int LOST_AFTER = 40;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam real PERIOD_NS = 0.8928;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;
  logic         noc_in_valid = 1'b0;
  logic         noc_in_ready;
  logic [1:0]   noc_in_kind = '0;
  logic [10:0]  noc_in_addr = '0;
  logic [255:0] noc_in_data = '0;
  logic         res_out_valid;
  logic         res_out_ready = 1'b1;
  logic [127:0] res_out_data;
  logic         res_out_last;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  te_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .noc_in_valid  (noc_in_valid),
    .noc_in_ready  (noc_in_ready),
    .noc_in_kind   (noc_in_kind),
    .noc_in_addr   (noc_in_addr),
    .noc_in_data   (noc_in_data),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .res_out_data  (res_out_data),
    .res_out_last  (res_out_last),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp)
  );

  // clocks
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // job data
  // Every tile has two count-1 words per chunk. In even steps they go to
  // rows 2j and 2j+1, and in odd steps both go to row 2j, so that the second
  // word meets the first one's update back to back. Every activation is
  // odd, so each word changes its row to a known new value. Vector b reads
  // chunks 4b to 4b+3.
  function automatic logic [7:0] activation(input int chunk, input int index);
    return 8'((((chunk * 37) + (index * 11) + 5) % 127) | 1);
  endfunction

  function automatic logic [511:0] chunk_value(input int chunk);
    logic [511:0] value;
    for (int index = 0; index < 64; index++)
      value[8 * index +: 8] = activation(chunk, index);
    return value;
  endfunction

  function automatic int word_position(input int tile, input int step, input int word);
    return (tile * 7 + step * 13 + word * 29 + 3) % 64;
  endfunction

  function automatic int word_weight(input int tile, input int word);
    return tile + 2 * word + 1;
  endfunction

  function automatic int word_row(input int step, input int word);
    return 2 * step + ((step % 2 == 0) ? word : 0);
  endfunction

  function automatic logic [255:0] coded_word(input int tile, input int step, input int word);
    logic [255:0] value;
    value = '0;
    value[7:0] = 8'(word_weight(tile, word));
    value[133:128] = 6'(word_position(tile, step, word));
    value[228:224] = 5'd1;
    value[232:229] = 4'(word_row(step, word));
    value[233] = word == WORDS - 1;
    return value;
  endfunction

  // bench state
  int  edge_count = 0;
  int  errors = 0;

  int  read_count = 0;
  int  read_edge [READS];
  int  read_chunk [READS];
  int  arrival [READS][TILES];
  bit  read_closed [READS];
  int  chunk_worst = 0;
  int  chunk_best = 1000;

  int  word_edge [TILES][TILE_WORDS];
  int  words_seen [TILES];
  int  words_done [TILES];
  int  word_worst = 0;
  int  word_best = 1000;

  logic [1:0][511:0] window_now [TILES];
  logic [31:0]       accumulator_now [TILES][ROWS];
  logic [31:0]       shadow_now [TILES][ROWS];
  logic              res_valid_now [TILES];
  logic [31:0]       expected_row [TILES][ROWS];

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      for (int row = 0; row < ROWS; row++)
        expected_row[tile][row] = '0;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, message);
  endtask

  // events before each edge
  // The bank read is the edge at which the banks take a granted chunk read,
  // and a coded word is at the tile pins at the edge that samples cw_valid.
  `define SAMPLE_WORD(T) \
    if (dut.u_tile_``T``.cw_valid === 1'b1) begin \
      int k; \
      int step; \
      int word; \
      k = words_seen[T]; \
      step = (k / WORDS) % CHUNKS; \
      word = k % WORDS; \
      if (k >= TILE_WORDS) begin \
        fail($sformatf("tile %0d: word %0d beyond the job", T, k)); \
      end else begin \
        word_edge[T][k] = edge_count; \
        if (dut.u_tile_``T``.cw_row !== 4'(word_row(step, word)) || dut.u_tile_``T``.cw_count !== 5'd1) \
          fail($sformatf("tile %0d: word %0d at the pins has row %0d, expected %0d", T, k, \
                         dut.u_tile_``T``.cw_row, word_row(step, word))); \
      end \
      words_seen[T]++; \
    end

  always @(posedge core_clk) begin
    edge_count++;
    if (dut.u_act_store.read_grant === 1'b1) begin
      if (read_count >= READS) begin
        fail("chunk read beyond the job");
      end else begin
        read_edge[read_count] = edge_count;
        read_chunk[read_count] = int'(dut.u_sequencer.read_chunk);
        for (int tile = 0; tile < TILES; tile++)
          arrival[read_count][tile] = -1;
        read_count++;
      end
    end
    `SAMPLE_WORD(0)
    `SAMPLE_WORD(1)
    `SAMPLE_WORD(2)
    `SAMPLE_WORD(3)
    `SAMPLE_WORD(4)
    `SAMPLE_WORD(5)
    `SAMPLE_WORD(6)
    `SAMPLE_WORD(7)
  end

  // state after each edge
  `define OBSERVE(T) \
    window_now[T] = dut.u_tile_``T``.window; \
    res_valid_now[T] = dut.u_tile_``T``.res_valid; \
    for (int row = 0; row < ROWS; row++) begin \
      accumulator_now[T][row] = dut.u_tile_``T``.u_accumulator.accumulator[row]; \
      shadow_now[T][row] = dut.u_tile_``T``.u_accumulator.shadow[row]; \
    end

  always @(negedge core_clk) begin
    `OBSERVE(0)
    `OBSERVE(1)
    `OBSERVE(2)
    `OBSERVE(3)
    `OBSERVE(4)
    `OBSERVE(5)
    `OBSERVE(6)
    `OBSERVE(7)

    // chunk in every window
    for (int read = 0; read < read_count; read++) begin
      logic [511:0] expected;
      int latest;
      if (read_closed[read])
        continue;
      expected = chunk_value(read_chunk[read]);
      latest = 0;
      for (int tile = 0; tile < TILES; tile++) begin
        if (arrival[read][tile] < 0 && (window_now[tile][0] === expected || window_now[tile][1] === expected))
          arrival[read][tile] = edge_count;
        if (arrival[read][tile] < 0)
          latest = -1;
        else if (latest >= 0)
          latest = (arrival[read][tile] > latest) ? arrival[read][tile] : latest;
      end
      if (latest >= 0) begin
        int edges;
        edges = latest - read_edge[read] + 1;
        chunk_worst = (edges > chunk_worst) ? edges : chunk_worst;
        chunk_best = (edges < chunk_best) ? edges : chunk_best;
        read_closed[read] = 1'b1;
        $display("chunk %0d read at edge %0d, in every window at edge %0d: %0d edges",
                 read_chunk[read], read_edge[read], latest, edges);
      end else if (edge_count - read_edge[read] > LOST_AFTER) begin
        fail($sformatf("chunk %0d read at edge %0d has not reached every window", read_chunk[read], read_edge[read]));
        read_closed[read] = 1'b1;
      end
    end

    // accumulator update
    for (int tile = 0; tile < TILES; tile++) begin
      while (words_done[tile] < words_seen[tile] && words_done[tile] < TILE_WORDS) begin
        int k;
        int vector;
        int step;
        int word;
        int row;
        logic [31:0] sum;
        bit last;
        bit updated;
        k = words_done[tile];
        vector = k / (CHUNKS * WORDS);
        step = (k / WORDS) % CHUNKS;
        word = k % WORDS;
        row = word_row(step, word);
        last = step == CHUNKS - 1 && word == WORDS - 1;
        sum = expected_row[tile][row] +
              32'(word_weight(tile, word) * int'(activation(vector * CHUNKS + step, word_position(tile, step, word))));
        if (last)
          updated = shadow_now[tile][row] === sum && res_valid_now[tile] === 1'b1;
        else
          updated = accumulator_now[tile][row] === sum;
        if (updated && edge_count > word_edge[tile][k]) begin
          int edges;
          edges = edge_count - word_edge[tile][k] + 1;
          word_worst = (edges > word_worst) ? edges : word_worst;
          word_best = (edges < word_best) ? edges : word_best;
        end else if (edge_count - word_edge[tile][k] > LOST_AFTER) begin
          fail($sformatf("tile %0d: word %0d at the pins at edge %0d never reached row %0d with %0d",
                         tile, k, word_edge[tile][k], row, sum));
        end else begin
          break;
        end
        words_done[tile]++;
        expected_row[tile][row] = sum;
        if (last) begin
          for (int other = 0; other < ROWS; other++)
            expected_row[tile][other] = '0;
        end
      end
    end
  end

  // ports
  task automatic noc_send(input logic [1:0] kind, input logic [10:0] addr, input logic [255:0] data);
    @(negedge core_clk);
    noc_in_valid = 1'b1;
    noc_in_kind = kind;
    noc_in_addr = addr;
    noc_in_data = data;
    do @(posedge core_clk); while (noc_in_ready !== 1'b1);
    @(negedge core_clk);
    noc_in_valid = 1'b0;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    @(negedge cfg_clk);
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    fork
      begin
        do @(posedge cfg_clk); while (axil_awready !== 1'b1);
        @(negedge cfg_clk);
        axil_awvalid = 1'b0;
      end
      begin
        do @(posedge cfg_clk); while (axil_wready !== 1'b1);
        @(negedge cfg_clk);
        axil_wvalid = 1'b0;
      end
    join
    do @(posedge cfg_clk); while (axil_bvalid !== 1'b1);
    if (axil_bresp !== 2'b00)
      fail($sformatf("write of %02h answered %b", addr, axil_bresp));
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    do @(posedge cfg_clk); while (axil_arready !== 1'b1);
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (axil_rvalid !== 1'b1);
    data = axil_rdata;
    if (axil_rresp !== 2'b00)
      fail($sformatf("read of %02h answered %b", addr, axil_rresp));
  endtask

  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("CHECK latency FAIL: no end after %0d core cycles", WATCHDOG_CYCLES);
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic [63:0] entry;

    // both resets at their minimum lengths
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // load
    for (int chunk = 0; chunk < READS; chunk++) begin
      logic [511:0] data;
      data = chunk_value(chunk);
      for (int half = 0; half < 2; half++)
        noc_send(2'd0, 11'({chunk[7:0], half[0]}), data[256 * half +: 256]);
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int step = 0; step < CHUNKS; step++) begin
        for (int word = 0; word < WORDS; word++)
          noc_send(2'd1, 11'({tile[2:0], 8'(step * WORDS + word)}), coded_word(tile, step, word));
      end
    end
    for (int step = 0; step < CHUNKS; step++) begin
      entry = {TILES{8'(step * WORDS)}};
      noc_send(2'd2, 11'(step), 256'(entry));
    end
    do axi_read(8'h1C, value); while (value < BEATS);

    // job
    axi_write(8'h08, 32'd0);
    axi_write(8'h0C, 32'(CHUNKS));
    axi_write(8'h10, 32'(VECTORS));
    axi_write(8'h14, 32'(CHUNKS));
    axi_write(8'h18, 32'd0);
    axi_write(8'h00, 32'd1);
    do begin
      repeat (20) @(negedge core_clk);
      axi_read(8'h04, value);
    end while (value[1:0] !== 2'b10);
    repeat (LOST_AFTER + 2) @(negedge core_clk);

    if (read_count != READS)
      fail($sformatf("%0d chunk reads, expected %0d", read_count, READS));
    for (int tile = 0; tile < TILES; tile++) begin
      if (words_done[tile] != TILE_WORDS)
        fail($sformatf("tile %0d: %0d words measured, expected %0d", tile, words_done[tile], TILE_WORDS));
    end

    $display("FIGURE chunk_latency_edges %0d (least %0d, %0d reads, 8 tiles each)", chunk_worst, chunk_best, read_count);
    $display("FIGURE word_latency_edges %0d (least %0d, %0d words)", word_worst, word_best, TILES * TILE_WORDS);
    if (errors > 0)
      $display("CHECK latency FAIL: %0d errors in the run", errors);
    else if (chunk_worst > CHUNK_LIMIT || word_worst > WORD_LIMIT)
      $display("CHECK latency FAIL: bank read to every window %0d edges (limit %0d), coded word to accumulator %0d edges (limit %0d)",
               chunk_worst, CHUNK_LIMIT, word_worst, WORD_LIMIT);
    else
      $display("CHECK latency PASS: bank read to every window %0d edges (limit %0d), coded word to accumulator %0d edges (limit %0d)",
               chunk_worst, CHUNK_LIMIT, word_worst, WORD_LIMIT);
    $finish;
  end

endmodule
