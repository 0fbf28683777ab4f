// Split partition: finds the exact lane boundaries of every round from the fences and bracketing blocks.
module mrg_split
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,            // raw core reset
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // JOB
  input  logic                          job_start,
  input  logic                          length_valid,     // the job's run lengths, one run at a time
  input  logic [RUN_BITS-1:0]           length_run,
  input  logic [LENGTH_BITS-1:0]        length_value,
  input  logic                          request_valid,    // one boundary at a time
  input  logic [4:0]                    request_index,

  // WRITES FROM READ PORT 0 (RUNS 0-3)
  input  logic                          wr0_valid,
  input  logic                          wr0_fence,
  input  logic [1:0]                    wr0_run,
  input  logic [7:0]                    wr0_address,
  input  logic [RECORD_BITS-1:0]        wr0_data,

  // WRITES FROM READ PORT 1 (RUNS 4 AND UP)
  input  logic                          wr1_valid,
  input  logic                          wr1_fence,
  input  logic [1:0]                    wr1_run,
  input  logic [7:0]                    wr1_address,
  input  logic [RECORD_BITS-1:0]        wr1_data,

  // BRACKETING BLOCK REQUESTS
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [RUN_BITS-1:0]           fetch_run,
  output logic [7:0]                    fetch_block,

  // BOUNDARIES
  output logic                          bound_valid,
  input  logic                          bound_ready,
  output logic [FAN_IN*16-1:0]          bound_corank,
  output logic                          bound_straddle,
  output logic                          bound_error
);

  localparam int RANK_BITS = 18;

  // RESET AND SCAN
  logic reset_n;

  mrg_reset_sync u_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(reset_n)
  );

  // Scan outputs stay low until the chains are stitched.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic                          job_start_q;
  logic [FAN_IN*LENGTH_BITS-1:0] length_q;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run_q;
  logic                          length_valid_q;
  logic [RUN_BITS-1:0]           length_run_in;
  logic [LENGTH_BITS-1:0]        length_value_in;
  logic                          request_valid_q;
  logic [4:0]                    request_index_q;
  logic [1:0]                    write_valid;
  logic [1:0]                    write_fence;
  logic [1:0][1:0]               write_run;
  logic [1:0][7:0]               write_address;
  logic [1:0][ORDER_BITS-1:0]    write_data;
  logic [1:0][ORDER_BITS-1:0]    write_order;
  logic [1:0][KEY_BITS-1:0]      write_key;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start_q <= 1'b0;
      length_valid_q <= 1'b0;
      request_valid_q <= 1'b0;
      write_valid <= '0;
    end else begin
      job_start_q <= job_start;
      length_valid_q <= length_valid;
      request_valid_q <= request_valid;
      write_valid <= {wr1_valid, wr0_valid};
    end
  end

  always_ff @(posedge clk) begin
    length_run_in <= length_run;
    length_value_in <= length_value;
    if (length_valid_q) begin
      length_run_q[length_run_in] <= length_value_in;
    end
    request_index_q <= request_index;
    write_fence <= {wr1_fence, wr0_fence};
    write_run <= {wr1_run, wr0_run};
    write_address <= {wr1_address, wr0_address};
    write_data <= {wr1_data[ORDER_BITS-1:0], wr0_data[ORDER_BITS-1:0]};
  end

  assign length_q = length_run_q;

  for (genvar h = 0; h < 2; h++) begin : g_write
    record_t record;
    assign record = RECORD_BITS'(write_data[h]);
    assign write_order[h] = record_order(record);
    assign write_key[h] = record_key(record);
  end

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in, wr0_data[RECORD_BITS-1:ORDER_BITS], wr1_data[RECORD_BITS-1:ORDER_BITS]};

  // BOUNDARY RANKS AND OUTPUTS
  logic [RANK_BITS-1:0]          total;
  logic                          rank_valid;
  logic [RANK_BITS-1:0]          rank;
  logic                          boundary_valid;
  logic                          boundary_ready;
  logic [FAN_IN*LENGTH_BITS-1:0] boundary_corank;
  logic                          forget;
  logic                          boundary_straddle;
  logic                          boundary_error;
  logic [FAN_IN-1:0]             load;
  logic [7:0]                    load_block;
  logic [FAN_IN*8-1:0]           block;
  logic [FAN_IN-1:0]             block_valid;

  mrg_split_output #(
    .RANK_BITS(RANK_BITS)
  ) u_output (
    .clk              (clk),
    .reset_n          (reset_n),
    .job_start        (job_start_q),
    .length           (length_q),
    .request_valid    (request_valid_q),
    .request_index    (request_index_q),
    .forget           (forget),
    .total            (total),
    .rank_valid       (rank_valid),
    .rank             (rank),
    .boundary_valid   (boundary_valid),
    .boundary_ready   (boundary_ready),
    .boundary_corank  (boundary_corank),
    .boundary_straddle(boundary_straddle),
    .boundary_error   (boundary_error),
    .load             (load),
    .block            (block),
    .fetch_valid      (fetch_valid),
    .fetch_ready      (fetch_ready),
    .fetch_run        (fetch_run),
    .fetch_block      (fetch_block),
    .bound_valid      (bound_valid),
    .bound_ready      (bound_ready),
    .bound_corank     (bound_corank),
    .bound_straddle   (bound_straddle),
    .bound_error      (bound_error)
  );

  // BOUNDS
  logic                          bounds_start;
  logic [RANK_BITS-1:0]          step;
  logic                          commit;
  logic [FAN_IN*LENGTH_BITS-1:0] commit_value;
  logic                          force_write;
  logic [RUN_BITS-1:0]           force_run;
  logic [LENGTH_BITS-1:0]        force_value;
  logic                          fence_decide;
  logic                          record_decide;
  logic [RUN_BITS-1:0]           own_run;
  logic [LENGTH_BITS-1:0]        own_position;
  logic [1:0]                    fence_count_valid;
  logic [1:0][1:0]               fence_count_run;
  logic [1:0][LENGTH_BITS-1:0]   fence_count_low;
  logic [1:0][LENGTH_BITS-1:0]   fence_count_high;
  logic [1:0]                    record_count_valid;
  logic [1:0][1:0]               record_count_run;
  logic [1:0][LENGTH_BITS-1:0]   record_count_low;
  logic [1:0][LENGTH_BITS-1:0]   record_count_high;
  logic [1:0]                    count_valid;
  logic [1:0][1:0]               count_run;
  logic [1:0][LENGTH_BITS-1:0]   count_low;
  logic [1:0][LENGTH_BITS-1:0]   count_high;
  logic                          bounds_busy;
  logic                          decided;
  logic                          crossed;
  logic [FAN_IN*LENGTH_BITS-1:0] lo;
  logic [FAN_IN*LENGTH_BITS-1:0] hi;
  logic [FAN_IN*LENGTH_BITS-1:0] prev;
  logic [RANK_BITS-1:0]          sum_lo;
  logic [RANK_BITS-1:0]          sum_hi;

  // The two searches never count at the same time.
  for (genvar h = 0; h < 2; h++) begin : g_count
    assign count_valid[h] = fence_count_valid[h] || record_count_valid[h];
    assign count_run[h] = fence_count_valid[h] ? fence_count_run[h] : record_count_run[h];
    assign count_low[h] = fence_count_valid[h] ? fence_count_low[h] : record_count_low[h];
    assign count_high[h] = fence_count_valid[h] ? fence_count_high[h] : record_count_high[h];
  end

  mrg_split_bounds #(
    .RANK_BITS(RANK_BITS)
  ) u_bounds (
    .clk         (clk),
    .reset_n     (reset_n),
    .job_start   (job_start_q),
    .forget      (forget),
    .start       (bounds_start),
    .rank        (rank),
    .step        (step),
    .length      (length_q),
    .commit      (commit),
    .commit_value(commit_value),
    .force_write (force_write),
    .force_run   (force_run),
    .force_value (force_value),
    .result_valid(count_valid),
    .result_run  (count_run),
    .result_low  (count_low),
    .result_high (count_high),
    .decide      (fence_decide || record_decide),
    .own_valid   (record_decide),
    .own_run     (own_run),
    .own_position(own_position),
    .busy        (bounds_busy),
    .decided     (decided),
    .crossed     (crossed),
    .lo          (lo),
    .hi          (hi),
    .prev        (prev),
    .sum_lo      (sum_lo),
    .sum_hi      (sum_hi)
  );

  // FENCE STORE AND FENCE SEARCH
  logic                          fences_loaded;
  logic                          fence_start;
  logic                          fence_done;
  logic [1:0]                    search_read_valid;
  logic [1:0][1:0]               search_read_run;
  logic [1:0][7:0]               search_read_address;
  logic [1:0]                    record_fence_valid;
  logic [1:0][1:0]               record_fence_run;
  logic [1:0][7:0]               record_fence_address;
  logic [1:0]                    fence_read_valid;
  logic [1:0][1:0]               fence_read_run;
  logic [1:0][7:0]               fence_read_address;
  logic [1:0][KEY_BITS-1:0]      fence_read_key;
  logic                          fence_probe_load;
  logic                          fence_probe_half;
  logic                          fence_compare;
  logic [1:0]                    fence_key_below;

  for (genvar h = 0; h < 2; h++) begin : g_fence_read
    assign fence_read_valid[h] = search_read_valid[h] || record_fence_valid[h];
    assign fence_read_run[h] = search_read_valid[h] ? search_read_run[h] : record_fence_run[h];
    assign fence_read_address[h] = search_read_valid[h] ? search_read_address[h] : record_fence_address[h];
  end

  mrg_split_fence_store u_fence_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .job_start    (job_start_q),
    .length       (length_q),
    .loaded       (fences_loaded),
    .write_valid  (write_valid & write_fence),
    .write_run    (write_run),
    .write_address(write_address),
    .write_key    (write_key),
    .read_valid   (fence_read_valid),
    .read_run     (fence_read_run),
    .read_address (fence_read_address),
    .read_key     (fence_read_key)
  );

  mrg_split_fence_search u_fence_search (
    .clk         (clk),
    .reset_n     (reset_n),
    .job_start   (job_start_q),
    .start       (fence_start),
    .done        (fence_done),
    .length      (length_q),
    .lo          (lo),
    .hi          (hi),
    .bounds_busy (bounds_busy),
    .decided     (decided),
    .crossed     (crossed),
    .decide      (fence_decide),
    .result_valid(fence_count_valid),
    .result_run  (fence_count_run),
    .result_low  (fence_count_low),
    .result_high (fence_count_high),
    .read_valid  (search_read_valid),
    .read_run    (search_read_run),
    .read_address(search_read_address),
    .probe_load  (fence_probe_load),
    .probe_half  (fence_probe_half),
    .compare     (fence_compare),
    .key_below   (fence_key_below)
  );

  // BRACKET STORE AND RECORD SEARCH
  logic [1:0]                    bracket_read_valid;
  logic [1:0][1:0]               bracket_read_run;
  logic [1:0][5:0]               bracket_read_address;
  logic [1:0][ORDER_BITS-1:0]    bracket_read_order;
  logic [1:0][5:0]               write_offset;

  for (genvar h = 0; h < 2; h++) begin : g_offset
    assign write_offset[h] = write_address[h][5:0];
  end

  mrg_split_bracket_store u_bracket_store (
    .clk          (clk),
    .reset_n      (reset_n),
    .job_start    (job_start_q),
    .length       (length_q),
    .load         (load),
    .load_block   (load_block),
    .block        (block),
    .valid        (block_valid),
    .write_valid  (write_valid & ~write_fence),
    .write_run    (write_run),
    .write_address(write_offset),
    .write_order  (write_order),
    .read_valid   (bracket_read_valid),
    .read_run     (bracket_read_run),
    .read_address (bracket_read_address),
    .read_order   (bracket_read_order)
  );

  mrg_split_record_search #(
    .RANK_BITS(RANK_BITS)
  ) u_record_search (
    .clk               (clk),
    .reset_n           (reset_n),
    .job_start         (job_start_q),
    .forget            (forget),
    .fences_loaded     (fences_loaded),
    .length            (length_q),
    .total             (total),
    .rank_valid        (rank_valid),
    .rank              (rank),
    .bounds_start      (bounds_start),
    .step              (step),
    .commit            (commit),
    .commit_value      (commit_value),
    .force_write       (force_write),
    .force_run         (force_run),
    .force_value       (force_value),
    .decide            (record_decide),
    .own_run           (own_run),
    .own_position      (own_position),
    .count_valid       (record_count_valid),
    .count_run         (record_count_run),
    .count_low         (record_count_low),
    .count_high        (record_count_high),
    .bounds_busy       (bounds_busy),
    .decided           (decided),
    .crossed           (crossed),
    .lo                (lo),
    .hi                (hi),
    .prev              (prev),
    .sum_lo            (sum_lo),
    .sum_hi            (sum_hi),
    .fence_start       (fence_start),
    .fence_done        (fence_done),
    .fence_probe_load  (fence_probe_load),
    .fence_probe_half  (fence_probe_half),
    .fence_compare     (fence_compare),
    .fence_key_below   (fence_key_below),
    .fence_read_valid  (record_fence_valid),
    .fence_read_run    (record_fence_run),
    .fence_read_address(record_fence_address),
    .fence_read_key    (fence_read_key),
    .load              (load),
    .load_block        (load_block),
    .block             (block),
    .block_valid       (block_valid),
    .read_valid        (bracket_read_valid),
    .read_run          (bracket_read_run),
    .read_address      (bracket_read_address),
    .read_order        (bracket_read_order),
    .boundary_valid    (boundary_valid),
    .boundary_ready    (boundary_ready),
    .boundary_corank   (boundary_corank),
    .boundary_straddle (boundary_straddle),
    .boundary_error    (boundary_error)
  );

endmodule
