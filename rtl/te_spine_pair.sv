module te_spine_pair (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chunk_valid,
  input  logic         chunk_half,
  input  logic         chunk_vector_end,
  input  logic         chunk_job_last,
  input  logic [511:0] chunk_data,
  input  logic [7:0]   chunk_start,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [3:0]   res_row,
  input  logic         res_clear,
  input  logic         result_credit,
  output logic         pair_rst_n,
  output logic         pair_chunk_valid,
  output logic         pair_half,
  output logic         pair_vector_end,
  output logic         pair_job_last,
  output logic [511:0] pair_data,
  output logic [7:0]   pair_start,
  output logic         pair_write,
  output logic [7:0]   pair_write_address,
  output logic [3:0]   pair_res_row,
  output logic         pair_res_clear,
  output logic         pair_result_credit,
  input  logic         tile_res_valid,
  input  logic [31:0]  tile_res_sum,
  input  logic         tile_res_error,
  output logic         return_res_valid,
  output logic [31:0]  return_res_sum,
  output logic         return_res_error
);

  logic data_enable;
  logic data_clock;

  always_ff @(posedge core_clk) begin
    pair_rst_n <= rst_n;
  end

  // pair stage of one tile and its coded buffer
  // Each tile has its own copy of the pair stage, placed in the fetch strip
  // beside it. With loads on both sides of the coded buffers, the leg's wires
  // run up over the buffers instead of along one strip.
  assign data_enable = ~pair_rst_n | chunk_valid | write;

  te_clock_gate u_gate (
    .clock       (core_clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    pair_data <= chunk_data;
    pair_start <= chunk_start;
    pair_half <= chunk_half;
    pair_vector_end <= chunk_vector_end;
    pair_job_last <= chunk_job_last;
    pair_write_address <= write_address;
  end

  always_ff @(posedge core_clk) begin
    if (!pair_rst_n) begin
      pair_chunk_valid <= 1'b0;
      pair_write <= 1'b0;
      pair_res_clear <= 1'b0;
      pair_result_credit <= 1'b0;
    end else begin
      pair_chunk_valid <= chunk_valid;
      pair_write <= write;
      pair_res_clear <= res_clear;
      pair_result_credit <= result_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    pair_res_row <= res_row;
  end

  // pair end of the return path
  always_ff @(posedge core_clk) begin
    if (!pair_rst_n) begin
      return_res_valid <= 1'b0;
      return_res_error <= 1'b0;
    end else begin
      return_res_valid <= tile_res_valid;
      return_res_error <= tile_res_error;
    end
  end

  always_ff @(posedge core_clk) begin
    return_res_sum <= tile_res_sum;
  end

endmodule
