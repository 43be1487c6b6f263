module te_spine (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  chunk_valid,
  input  logic                  chunk_half,
  input  logic                  chunk_vector_end,
  input  logic                  chunk_job_last,
  input  logic [511:0]          bank_data,
  input  logic [63:0]           offset_data,
  input  logic                  coded_write,
  input  logic [2:0]            coded_tile,
  input  logic [7:0]            coded_address,
  input  logic [255:0]          coded_data,
  input  logic [3:0]            res_row,
  input  logic [7:0]            res_clear,
  input  logic [7:0]            result_credit,
  output logic [7:0]            tile_rst_n,
  output logic [7:0]            tile_spine_valid,
  output logic [7:0]            tile_spine_half,
  output logic [7:0][511:0]     tile_spine_data,
  output logic [7:0][3:0]       tile_res_row,
  output logic [7:0]            tile_res_clear,
  output logic [7:0]            fetch_vector_end,
  output logic [7:0]            fetch_job_last,
  output logic [7:0][7:0]       fetch_start,
  output logic [7:0]            fetch_write,
  output logic [7:0][7:0]       fetch_write_address,
  output logic [7:0]            fetch_result_credit,
  input  logic [7:0]            tile_res_valid,
  input  logic [7:0][31:0]      tile_res_sum,
  input  logic [7:0]            tile_res_error,
  input  logic [7:0]            fetch_release,
  input  logic [7:0]            fetch_starved,
  input  logic [7:0]            fetch_count_error,
  input  logic [7:0]            fetch_last_missing,
  output logic [7:0]            hub_res_valid,
  output logic [7:0][31:0]      hub_res_sum,
  output logic [7:0]            hub_res_error,
  output logic [7:0]            hub_release,
  output logic [7:0]            hub_starved,
  output logic [7:0]            hub_count_error,
  output logic [7:0]            hub_last_missing
);

  localparam int PAIRS = 4;

  // root
  logic         root_chunk_valid;
  logic         root_half;
  logic         root_vector_end;
  logic         root_job_last;
  logic [511:0] root_data;
  logic [63:0]  root_starts;
  logic         root_write;
  logic [2:0]   root_write_tile;
  logic [7:0]   root_write_address;
  logic [7:0]   return_res_valid;
  logic [7:0]   return_res_error;
  logic [7:0][31:0] return_res_sum;

  te_spine_root u_root (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .chunk_valid        (chunk_valid),
    .chunk_half         (chunk_half),
    .chunk_vector_end   (chunk_vector_end),
    .chunk_job_last     (chunk_job_last),
    .bank_data          (bank_data),
    .offset_data        (offset_data),
    .coded_write        (coded_write),
    .coded_tile         (coded_tile),
    .coded_address      (coded_address),
    .coded_data         (coded_data),
    .root_chunk_valid   (root_chunk_valid),
    .root_half          (root_half),
    .root_vector_end    (root_vector_end),
    .root_job_last      (root_job_last),
    .root_data          (root_data),
    .root_starts        (root_starts),
    .root_write         (root_write),
    .root_write_tile    (root_write_tile),
    .root_write_address (root_write_address),
    .pair_res_valid     (return_res_valid),
    .pair_res_sum       (return_res_sum),
    .pair_res_error     (return_res_error),
    .fetch_release      (fetch_release),
    .fetch_starved      (fetch_starved),
    .fetch_count_error  (fetch_count_error),
    .fetch_last_missing (fetch_last_missing),
    .hub_res_valid      (hub_res_valid),
    .hub_res_sum        (hub_res_sum),
    .hub_res_error      (hub_res_error),
    .hub_release        (hub_release),
    .hub_starved        (hub_starved),
    .hub_count_error    (hub_count_error),
    .hub_last_missing   (hub_last_missing)
  );

  // legs, pairs 0 to 2 up the vertical leg and pair 3 along the horizontal one
  logic [PAIRS-1:0]           leg_rst_n;
  logic [PAIRS-1:0]           leg_chunk_valid;
  logic [PAIRS-1:0]           leg_half;
  logic [PAIRS-1:0]           leg_vector_end;
  logic [PAIRS-1:0]           leg_job_last;
  logic [PAIRS-1:0][511:0]    leg_data;
  logic [PAIRS-1:0][15:0]     leg_starts;
  logic [PAIRS-1:0][1:0]      leg_write;
  logic [PAIRS-1:0][7:0]      leg_write_address;
  logic [PAIRS-1:0][3:0]      leg_res_row;
  logic [PAIRS-1:0][1:0]      leg_res_clear;
  logic [PAIRS-1:0][1:0]      leg_result_credit;

  logic         vertical_rst_n;
  logic         vertical_chunk_valid;
  logic         vertical_half;
  logic         vertical_vector_end;
  logic         vertical_job_last;
  logic [511:0] vertical_data;
  logic [7:0]   vertical_write_address;
  logic [3:0]   vertical_res_row;

  te_spine_leg #(
    .FIRST_PAIR (0),
    .PAIRS      (3)
  ) u_leg_vertical (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chunk_valid       (root_chunk_valid),
    .chunk_half        (root_half),
    .chunk_vector_end  (root_vector_end),
    .chunk_job_last    (root_job_last),
    .chunk_data        (root_data),
    .chunk_starts      (root_starts[47:0]),
    .write             (root_write),
    .write_tile        (root_write_tile),
    .write_address     (root_write_address),
    .res_row           (res_row),
    .res_clear         (res_clear[5:0]),
    .result_credit     (result_credit[5:0]),
    .leg_rst_n         (vertical_rst_n),
    .leg_chunk_valid   (vertical_chunk_valid),
    .leg_half          (vertical_half),
    .leg_vector_end    (vertical_vector_end),
    .leg_job_last      (vertical_job_last),
    .leg_data          (vertical_data),
    .leg_starts        (leg_starts[2:0]),
    .leg_write         (leg_write[2:0]),
    .leg_write_address (vertical_write_address),
    .leg_res_row       (vertical_res_row),
    .leg_res_clear     (leg_res_clear[2:0]),
    .leg_result_credit (leg_result_credit[2:0])
  );

  te_spine_leg #(
    .FIRST_PAIR (3),
    .PAIRS      (1)
  ) u_leg_horizontal (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .chunk_valid       (root_chunk_valid),
    .chunk_half        (root_half),
    .chunk_vector_end  (root_vector_end),
    .chunk_job_last    (root_job_last),
    .chunk_data        (root_data),
    .chunk_starts      (root_starts[63:48]),
    .write             (root_write),
    .write_tile        (root_write_tile),
    .write_address     (root_write_address),
    .res_row           (res_row),
    .res_clear         (res_clear[7:6]),
    .result_credit     (result_credit[7:6]),
    .leg_rst_n         (leg_rst_n[3]),
    .leg_chunk_valid   (leg_chunk_valid[3]),
    .leg_half          (leg_half[3]),
    .leg_vector_end    (leg_vector_end[3]),
    .leg_job_last      (leg_job_last[3]),
    .leg_data          (leg_data[3]),
    .leg_starts        (leg_starts[3]),
    .leg_write         (leg_write[3]),
    .leg_write_address (leg_write_address[3]),
    .leg_res_row       (leg_res_row[3]),
    .leg_res_clear     (leg_res_clear[3]),
    .leg_result_credit (leg_result_credit[3])
  );

  for (genvar pair = 0; pair < 3; pair++) begin : g_vertical
    assign leg_rst_n[pair] = vertical_rst_n;
    assign leg_chunk_valid[pair] = vertical_chunk_valid;
    assign leg_half[pair] = vertical_half;
    assign leg_vector_end[pair] = vertical_vector_end;
    assign leg_job_last[pair] = vertical_job_last;
    assign leg_data[pair] = vertical_data;
    assign leg_write_address[pair] = vertical_write_address;
    assign leg_res_row[pair] = vertical_res_row;
  end

  // pairs, one pair stage beside each tile
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int TILE = 2 * pair + side;

      te_spine_pair u_pair (
        .core_clk           (core_clk),
        .rst_n              (leg_rst_n[pair]),
        .scan_en            (scan_en),
        .chunk_valid        (leg_chunk_valid[pair]),
        .chunk_half         (leg_half[pair]),
        .chunk_vector_end   (leg_vector_end[pair]),
        .chunk_job_last     (leg_job_last[pair]),
        .chunk_data         (leg_data[pair]),
        .chunk_start        (leg_starts[pair][8 * side +: 8]),
        .write              (leg_write[pair][side]),
        .write_address      (leg_write_address[pair]),
        .res_row            (leg_res_row[pair]),
        .res_clear          (leg_res_clear[pair][side]),
        .result_credit      (leg_result_credit[pair][side]),
        .pair_rst_n         (tile_rst_n[TILE]),
        .pair_chunk_valid   (tile_spine_valid[TILE]),
        .pair_half          (tile_spine_half[TILE]),
        .pair_vector_end    (fetch_vector_end[TILE]),
        .pair_job_last      (fetch_job_last[TILE]),
        .pair_data          (tile_spine_data[TILE]),
        .pair_start         (fetch_start[TILE]),
        .pair_write         (fetch_write[TILE]),
        .pair_write_address (fetch_write_address[TILE]),
        .pair_res_row       (tile_res_row[TILE]),
        .pair_res_clear     (tile_res_clear[TILE]),
        .pair_result_credit (fetch_result_credit[TILE]),
        .tile_res_valid     (tile_res_valid[TILE]),
        .tile_res_sum       (tile_res_sum[TILE]),
        .tile_res_error     (tile_res_error[TILE]),
        .return_res_valid   (return_res_valid[TILE]),
        .return_res_sum     (return_res_sum[TILE]),
        .return_res_error   (return_res_error[TILE])
      );
    end
  end

endmodule
