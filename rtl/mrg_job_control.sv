// Job controller: starts the split partition, turns boundaries into lane segments, and ends the job.
module mrg_job_control
  import mrg_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           reset_n,

  // JOB
  input  logic                                           length_write,      // a length entry of the job copy
  input  logic [RUN_BITS-1:0]                            length_run,
  input  logic [LENGTH_BITS-1:0]                         length_value,
  input  logic                                           job_load,          // after the copy's last entry
  output logic                                           job_end,
  output logic                                           read_error,
  output logic                                           search_error,
  output logic [39:0]                                    error_address,

  // SPLIT PARTITION
  output logic                                           job_start,
  output logic [FAN_IN*LENGTH_BITS-1:0]                  job_length,
  input  logic                                           fetch_valid,
  output logic                                           fetch_ready,
  input  logic [RUN_BITS-1:0]                            fetch_run,
  input  logic [7:0]                                     fetch_block,
  input  logic                                           bound_valid,
  output logic                                           bound_ready,
  input  logic [FAN_IN*16-1:0]                           bound_corank,
  input  logic                                           bound_straddle,
  input  logic                                           bound_error,

  // BRACKETING BLOCK REQUESTS, PER READ PORT
  output logic [1:0]                                     bracket_valid,
  output logic [1:0]                                     bracket_run,
  output logic [7:0]                                     bracket_block,

  // SEGMENTS, ONE ENTRY PER RUN, RUN 0 FIRST
  output logic                                           segment_valid,
  output logic [1:0]                                     segment_lane,
  output logic [RUN_BITS-1:0]                            segment_run,
  output logic [LENGTH_BITS-1:0]                         segment_start,
  output logic [SEGMENT_COUNT_BITS-1:0]                  segment_count,
  output logic                                           segment_last,      // run FAN_IN-1, closes the segment
  output logic                                           segment_straddle,

  // PROGRESS
  input  logic [1:0]                                     descriptor_taken,  // per read port
  input  logic [LANES-1:0]                               segment_done,
  input  logic [1:0]                                     port_idle,
  input  logic [1:0]                                     port_error_valid,
  input  logic [1:0][39:0]                               port_error_address
);

  localparam int TOTAL_BITS = $clog2(FAN_IN * MAX_RUN_RECORDS + 1);
  localparam int ROUND_SHIFT = $clog2(ROUND_RECORDS);
  localparam int ROUNDS = FAN_IN * MAX_RUN_RECORDS / ROUND_RECORDS;
  localparam int BOUNDARIES = LANES * ROUNDS;               // every boundary of the longest job
  localparam int INDEX_BITS = $clog2(BOUNDARIES);

  // Segments sent to a lane and not yet emitted. This also bounds the
  // straddle flags held by the output stage and the scheduler's two slots.
  localparam int SEGMENTS_AHEAD = 2;

  // JOB START
  logic running;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length;

  assign job_length = length;

  // ROUND COUNT
  // The job has max(1, ceil(N / 16,384)) rounds. N is summed as the lengths
  // arrive on the job copy, one run per entry.
  logic [TOTAL_BITS-1:0]  total;
  logic [3:0]             rounds;
  logic                   rounds_known;

  always_ff @(posedge clk) begin
    if (length_write) begin
      length[length_run] <= length_value;
      total <= (length_run == '0 ? '0 : total) + TOTAL_BITS'(length_value);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_start <= 1'b0;
      rounds_known <= 1'b0;
    end else begin
      job_start <= job_load;
      if (job_load) begin
        rounds_known <= 1'b0;
      end else if (!rounds_known) begin
        rounds_known <= 1'b1;
        rounds <= total == '0 ? 4'd1 : 4'((total + TOTAL_BITS'(ROUND_RECORDS - 1)) >> ROUND_SHIFT);
      end
    end
  end

  // FETCH REQUESTS
  // Every request is passed on to its read port, named by bit 2 of its run,
  // in the cycle after it is taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_ready <= 1'b0;
      bracket_valid <= '0;
    end else begin
      fetch_ready <= !fetch_ready;
      bracket_valid <= '0;
      if (fetch_valid && fetch_ready) begin
        bracket_valid[fetch_run[2]] <= 1'b1;
      end
    end
    if (fetch_valid && fetch_ready) begin
      bracket_run <= 2'(fetch_run);
      bracket_block <= fetch_block;
    end
  end

  // BOUNDARY TABLE
  // Every boundary of the job is taken as soon as the split partition offers
  // it and kept to the end of the job, so that a held stream stops neither
  // the search nor the other lanes. Boundary j closes segment j, which goes
  // to lane j mod 4 in round j / 4 and opens at boundary j-1 (at zero for
  // j = 0). A boundary's straddle flag belongs to the segment it opens.
  // The table is kept run by run, so that each run's column is written from its own pins of the split
  // partition and read through a multiplexer of its own, and only the chosen run's value crosses the band.
  logic [FAN_IN-1:0][BOUNDARIES-1:0][LENGTH_BITS-1:0] table_corank;
  logic [BOUNDARIES-1:0]                              table_straddle;
  logic [INDEX_BITS:0]                                taken;          // boundaries in the table
  logic                                               bound_take;

  assign bound_take = bound_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_ready <= 1'b0;
      taken <= '0;
    end else begin
      bound_ready <= running && bound_valid && !bound_ready && taken != (INDEX_BITS + 1)'(BOUNDARIES);
      if (job_load) begin
        taken <= '0;
      end else if (bound_take) begin
        taken <= taken + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bound_take) begin
      for (int r = 0; r < FAN_IN; r++) begin
        table_corank[r][INDEX_BITS'(taken)] <= bound_corank[16*r +: LENGTH_BITS];
      end
      table_straddle[INDEX_BITS'(taken)] <= bound_straddle;
    end
  end

  // LANE CHOICE
  // A segment is sent once its closing boundary is in the table, its lane has
  // fewer than SEGMENTS_AHEAD segments sent and not yet emitted, and its read
  // port's descriptor stage is free. The lanes take turns from the one after
  // the last served.
  logic [LANES-1:0][3:0]  sent;
  logic [LANES-1:0][1:0]  ahead;
  logic [LANES-1:0][3:0]  emitted;
  logic [1:0]             descriptor_busy;
  logic [LANES-1:0]       eligible;
  logic [1:0]             turn;
  logic                   choose;
  logic [1:0]             chosen;

  for (genvar k = 0; k < LANES; k++) begin : g_eligible
    assign eligible[k] = taken > {sent[k], 2'(k)} && ahead[k] != 2'(SEGMENTS_AHEAD) && !descriptor_busy[k / 2];
  end

  always_comb begin
    chosen = turn;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (eligible[2'(turn + 2'(step))]) begin
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  // SEGMENTS
  // A segment is read from the table over two cycles a run, its opening
  // boundary and then its closing one, through a single read multiplexer,
  // and each run's entry is sent from a register a cycle later.
  logic                      walking;
  logic                      walk_phase;                 // 0: opening boundary, 1: closing
  logic [RUN_BITS-1:0]       walk_run;
  logic [1:0]                walk_lane;
  logic [INDEX_BITS-1:0]     walk_close;
  logic [INDEX_BITS-1:0]     walk_index;
  logic                      walk_first;                 // segment 0 opens at zero
  logic                      read_valid;
  logic [1:0]                read_lane;
  logic [RUN_BITS-1:0]       read_run;
  logic                      read_last;
  logic [LENGTH_BITS-1:0]    read_open;
  logic [LENGTH_BITS-1:0]    read_close;
  logic                      read_straddle;

  assign choose = running && !walking && eligible != '0;

  logic [FAN_IN-1:0][LENGTH_BITS-1:0] run_corank;

  for (genvar r = 0; r < FAN_IN; r++) begin : g_column
    assign run_corank[r] = table_corank[r][walk_index];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walking <= 1'b0;
      read_valid <= 1'b0;
      segment_valid <= 1'b0;
      turn <= '0;
    end else begin
      read_valid <= walking && walk_phase;
      segment_valid <= read_valid;
      if (walking) begin
        if (walk_phase && walk_run == RUN_BITS'(FAN_IN - 1)) begin
          walking <= 1'b0;
        end
      end else if (choose) begin
        walking <= 1'b1;
        turn <= chosen + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !walking) begin
      walk_run <= '0;
      walk_phase <= 1'b0;
    end else begin
      walk_phase <= !walk_phase;
      if (walk_phase) begin
        walk_run <= walk_run + 1'b1;
      end
    end
    if (choose) begin
      walk_lane <= chosen;
      walk_close <= INDEX_BITS'({sent[chosen], chosen});
      walk_index <= INDEX_BITS'({sent[chosen], chosen}) - 1'b1;
      walk_first <= sent[chosen] == '0 && chosen == '0;
    end else if (walking) begin
      walk_index <= walk_phase ? walk_close - 1'b1 : walk_close;
    end
    if (walking && !walk_phase) begin
      read_open <= walk_first ? '0 : run_corank[built_run(walk_run)];
    end
    if (walking && walk_phase) begin
      read_lane <= walk_lane;
      read_run <= walk_run;
      read_last <= walk_run == RUN_BITS'(FAN_IN - 1);
      read_close <= run_corank[built_run(walk_run)];
      read_straddle <= !walk_first && table_straddle[walk_close - 1'b1];
    end
    if (read_valid) begin
      segment_lane <= read_lane;
      segment_run <= read_run;
      segment_start <= read_open;
      segment_count <= SEGMENT_COUNT_BITS'(read_close - read_open);
      segment_last <= read_last;
      segment_straddle <= read_straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      descriptor_busy <= '0;
      sent <= '0;
      ahead <= '0;
      emitted <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (choose && chosen[1] == 1'(p)) begin
          descriptor_busy[p] <= 1'b1;
        end else if (descriptor_taken[p]) begin
          descriptor_busy[p] <= 1'b0;
        end
      end
      for (int k = 0; k < LANES; k++) begin
        ahead[k] <= ahead[k] + 2'(choose && chosen == 2'(k)) - 2'(segment_done[k]);
        if (job_load) begin
          sent[k] <= '0;
          emitted[k] <= '0;
        end else begin
          if (choose && chosen == 2'(k)) begin
            sent[k] <= sent[k] + 1'b1;
          end
          if (segment_done[k]) begin
            emitted[k] <= emitted[k] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      table_room : assert (!(running && bound_valid && !bound_ready && taken == (INDEX_BITS + 1)'(BOUNDARIES)));
    end
  end

  // JOB END
  logic all_emitted;

  always_comb begin
    all_emitted = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      all_emitted = all_emitted && emitted[k] == rounds;
    end
  end

  logic finishing;

  assign finishing = running && rounds_known && all_emitted && &port_idle && !bound_ready && !walking && !read_valid
                   && !segment_valid && bracket_valid == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      job_end <= 1'b0;
    end else begin
      job_end <= 1'b0;
      if (job_load) begin
        running <= 1'b1;
      end else if (finishing) begin
        running <= 1'b0;
        job_end <= 1'b1;
      end
    end
  end

  // ERRORS
  // Both ports report a failing beat in the cycle after it lands, so the first
  // report is the first to arrive; port 0 wins a tie. The address is formed in
  // that port's scheduler and copied here as the job ends, for the register
  // port to take with the status.
  logic error_port;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_error <= 1'b0;
      search_error <= 1'b0;
      error_address <= '0;
    end else if (job_load) begin
      read_error <= 1'b0;
      search_error <= 1'b0;
      error_address <= '0;
    end else begin
      if (bound_take && bound_error) begin
        search_error <= 1'b1;
      end
      if (!read_error && |port_error_valid) begin
        read_error <= 1'b1;
      end
      if (finishing && read_error) begin
        error_address <= port_error_address[error_port];
      end
    end
    if (!read_error && |port_error_valid) begin
      error_port <= !port_error_valid[0];
    end
  end

endmodule
