`timescale 1ns/1ps

module reset_x_tb;

  // minimum reset lengths of the interface manual
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 300;
  localparam real PERIOD_NS = 0.8928;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Every input other than the clocks and resets is unknown until the reset
  // of its own domain ends, as it would be behind a sender that is still in
  // reset itself.
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         noc_in_valid;
  logic         noc_in_ready;
  logic [1:0]   noc_in_kind;
  logic [10:0]  noc_in_addr;
  logic [255:0] noc_in_data;
  logic         res_out_valid;
  logic         res_out_ready;
  logic [127:0] res_out_data;
  logic         res_out_last;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [7:0]   axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [7:0]   axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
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
  // cfg_clk toggles at every core_clk rising edge, so its rising edges meet
  // every second one.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // sampling
  int    core_edge = 0;
  int    cfg_edge = 0;
  int    core_low = 0;
  int    cfg_low = 0;
  bit    core_out = 1'b0;
  bit    cfg_out = 1'b0;
  int    core_samples = 0;
  int    cfg_samples = 0;
  int    failures = 0;
  string first_failure = "";

  task automatic judge(input logic [1:0] value, input string port, input string clock, input int number);
    string what;
    if (!$isunknown(value))
      return;
    what = $sformatf("%s, %s edge %0d", port, clock, number);
    failures++;
    if (first_failure == "")
      first_failure = what;
    if (failures <= 10)
      $display("X at %s", what);
  endtask

  // Control outputs are judged at every edge of their own clock from the
  // first edge that samples the reset high. Data lines (res_out_data,
  // axil_rdata) mean something only with their valid, and scan_out only in
  // shift, so they are not judged.
  always @(posedge core_clk) begin
    core_edge++;
    if (core_rst_n === 1'b0)
      core_low++;
    else if (core_low > 0)
      core_out = 1'b1;
    if (core_out) begin
      core_samples++;
      judge(noc_in_ready, "noc_in_ready", "core", core_edge);
      judge(res_out_valid, "res_out_valid", "core", core_edge);
      judge(res_out_last, "res_out_last", "core", core_edge);
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edge++;
    if (cfg_rst_n === 1'b0)
      cfg_low++;
    else if (cfg_low > 0)
      cfg_out = 1'b1;
    if (cfg_out) begin
      cfg_samples++;
      judge(axil_awready, "axil_awready", "cfg", cfg_edge);
      judge(axil_wready, "axil_wready", "cfg", cfg_edge);
      judge(axil_arready, "axil_arready", "cfg", cfg_edge);
      judge(axil_bvalid, "axil_bvalid", "cfg", cfg_edge);
      judge(axil_bresp, "axil_bresp", "cfg", cfg_edge);
      judge(axil_rvalid, "axil_rvalid", "cfg", cfg_edge);
      judge(axil_rresp, "axil_rresp", "cfg", cfg_edge);
    end
  end

  // resets
  // +cfg_offset=N asserts cfg_rst_n N cfg_clk cycles after core_rst_n, or
  // before it when N is negative. The domain whose reset comes later runs
  // from its unknown state until then.
  task automatic core_reset(input int delay);
    core_rst_n = 1'b1;
    repeat (delay) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    noc_in_valid = 1'b0;
    noc_in_kind = '0;
    noc_in_addr = '0;
    noc_in_data = '0;
    res_out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  task automatic cfg_reset(input int delay);
    cfg_rst_n = 1'b1;
    repeat (delay) @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b1;
  endtask

  // a write and a read over axil_, each handshake held until taken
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
  endtask

  task automatic axi_read(input logic [7:0] addr);
    @(negedge cfg_clk);
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    do @(posedge cfg_clk); while (axil_arready !== 1'b1);
    @(negedge cfg_clk);
    axil_arvalid = 1'b0;
    do @(posedge cfg_clk); while (axil_rvalid !== 1'b1);
  endtask

  task automatic noc_beat(input logic [1:0] kind, input logic [10:0] addr);
    @(negedge core_clk);
    noc_in_valid = 1'b1;
    noc_in_kind = kind;
    noc_in_addr = addr;
    noc_in_data = {8{$urandom()}};
    do @(posedge core_clk); while (noc_in_ready !== 1'b1);
    @(negedge core_clk);
    noc_in_valid = 1'b0;
  endtask

  initial begin
    int cfg_offset;
    int watchdog;

    if (!$value$plusargs("cfg_offset=%d", cfg_offset))
      cfg_offset = 0;

    fork
      core_reset(cfg_offset < 0 ? -2 * cfg_offset : 0);
      cfg_reset(cfg_offset > 0 ? cfg_offset : 0);
    join

    // short traffic on every port once both domains are out of reset
    fork
      fork
        begin
          axi_write(8'h0C, 32'd3);
          axi_read(8'h04);
          axi_read(8'h0C);
          axi_write(8'h30, 32'd1);
          axi_read(8'h3C);
        end
        begin
          noc_beat(2'd0, 11'h004);
          noc_beat(2'd2, 11'h001);
          noc_beat(2'd3, 11'h000);
          repeat (20) @(negedge core_clk);
          res_out_ready = 1'b0;
          repeat (5) @(negedge core_clk);
          res_out_ready = 1'b1;
        end
      join
      begin
        repeat (RUN_CYCLES) @(posedge core_clk);
        $display("CHECK reset_x FAIL: traffic after the reset did not finish within %0d core cycles", RUN_CYCLES);
        $finish;
      end
    join_any
    disable fork;
    repeat (RUN_CYCLES / 2) @(posedge core_clk);

    if (core_low != CORE_RESET_CYCLES || cfg_low != CFG_RESET_CYCLES) begin
      $display("CHECK reset_x FAIL: resets sampled low at %0d core and %0d cfg edges, against %0d and %0d",
               core_low, cfg_low, CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    end else if (failures > 0) begin
      $display("CHECK reset_x FAIL: %0d unknown control samples after reset (cfg_offset %0d), first %s",
               failures, cfg_offset, first_failure);
    end else begin
      $display("CHECK reset_x PASS: cfg_offset %0d, %0d core and %0d cfg edges sampled after reset, no X or Z",
               cfg_offset, core_samples, cfg_samples);
    end
    $finish;
  end

endmodule
