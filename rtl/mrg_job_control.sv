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
  output logic                                           job_length_valid,  // the copy's lengths, run by run
  output logic [RUN_BITS-1:0]                            job_length_run,
  output logic [LENGTH_BITS-1:0]                         job_length_value,
  output logic                                           request_valid,
  output logic [4:0]                                     request_index,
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
  localparam int INDEX_BITS = $clog2(LANES * ROUNDS);        // a boundary of the longest job
  localparam int ENTRIES = LANES + 1;                         // see the boundary store
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  // Segments sent to a lane and not yet emitted. This also bounds the
  // straddle flags held by the output stage and the scheduler's two slots.
  localparam int SEGMENTS_AHEAD = 2;

  // JOB START
  logic running;

  // ROUND COUNT
  // The job has max(1, ceil(N / 16,384)) rounds. N is summed as the lengths
  // arrive on the job copy, one run per entry.
  logic [TOTAL_BITS-1:0]  total;
  logic [3:0]             rounds;
  logic                   rounds_known;

  always_ff @(posedge clk) begin
    if (length_write) begin
      total <= (length_run == '0 ? '0 : total) + TOTAL_BITS'(length_value);
    end
  end

  // The split partition keeps the lengths itself, written as they pass.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_length_valid <= 1'b0;
    end else begin
      job_length_valid <= length_write;
    end
    job_length_run <= length_run;
    job_length_value <= length_value;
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

  // BOUNDARY STORE
  // Boundary j closes segment j, which goes to lane j mod 4 in round j / 4 and opens at boundary j-1 (at
  // zero for j = 0). A boundary's straddle flag belongs to the segment it opens. The split partition is
  // asked for one boundary at a time. Every active lane's opening boundary is kept, and so is its closing
  // one while the lane has room for a segment. The closing boundary of a lane without room is fetched
  // ahead only into an empty or dead entry, and gives way to a kept one. A lane that cannot send holds
  // at most one kept entry, so when all five are kept a lane can send and free its own, and a held stream
  // stops neither the search nor the other lanes. A boundary that a lagging lane wants again after its
  // entry was taken for another is searched again.
  logic [ENTRIES-1:0]                                entry_valid;
  logic [ENTRIES-1:0][INDEX_BITS-1:0]                entry_index;
  logic [ENTRIES-1:0][FAN_IN-1:0][LENGTH_BITS-1:0]   entry_corank;   // written whole, under one gate
  logic [ENTRIES-1:0]                                entry_straddle;
  logic                                              bound_take;
  logic                                              pending;        // a request not yet answered
  logic                                              pending_kept;   // for a boundary that is kept
  logic [INDEX_BITS-1:0]                             pending_index;
  logic [1:0]                                        settle;         // lets the lookups see a new entry

  assign bound_take = bound_ready;

  // LANE NEEDS
  logic [LANES-1:0][3:0]             sent;
  logic [LANES-1:0][1:0]             ahead;
  logic [LANES-1:0]                  active;         // segments left to send
  logic [LANES-1:0]                  room;
  logic [LANES-1:0][INDEX_BITS-1:0]  close_index;
  logic [LANES-1:0][INDEX_BITS-1:0]  open_index;
  logic [LANES-1:0]                  open_zero;      // segment 0 opens at zero

  for (genvar k = 0; k < LANES; k++) begin : g_need
    assign active[k] = rounds_known && sent[k] < rounds;
    assign room[k] = ahead[k] != 2'(SEGMENTS_AHEAD);
    assign close_index[k] = INDEX_BITS'({sent[k], 2'(k)});
    assign open_index[k] = close_index[k] - 1'b1;
    assign open_zero[k] = close_index[k] == '0;
  end

  // LOOKUPS
  // The lowest missing boundary of a lane is its opening one if that is missing, else its closing one.
  // An entry below every active lane's opening boundary is wanted by no lane again.
  logic [LANES-1:0]                  open_found;
  logic [LANES-1:0]                  close_found;
  logic [LANES-1:0][ENTRY_BITS-1:0]  open_at;
  logic [LANES-1:0][ENTRY_BITS-1:0]  close_at;
  logic [LANES-1:0]                  lane_kept_missing;
  logic [LANES-1:0]                  lane_ahead_missing;
  logic [LANES-1:0][INDEX_BITS-1:0]  lane_first;
  logic [INDEX_BITS:0]               floor_index;    // lowest opening boundary of an active lane

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      open_found[k] = open_zero[k];
      close_found[k] = 1'b0;
      open_at[k] = '0;
      close_at[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_index[e] == open_index[k]) begin
          open_found[k] = 1'b1;
          open_at[k] = ENTRY_BITS'(e);
        end
        if (entry_valid[e] && entry_index[e] == close_index[k]) begin
          close_found[k] = 1'b1;
          close_at[k] = ENTRY_BITS'(e);
        end
      end
      lane_kept_missing[k] = active[k] && (!open_found[k] || (room[k] && !close_found[k]));
      lane_ahead_missing[k] = active[k] && open_found[k] && !room[k] && !close_found[k];
      lane_first[k] = open_found[k] ? close_index[k] : open_index[k];
    end
    floor_index = {1'b1, INDEX_BITS'(0)};
    for (int k = 0; k < LANES; k++) begin
      if (active[k] && {1'b0, open_index[k]} < floor_index && !open_zero[k]) begin
        floor_index = {1'b0, open_index[k]};
      end
      if (active[k] && open_zero[k]) begin
        floor_index = '0;
      end
    end
  end

  // LOOKUP REGISTERS
  logic [LANES-1:0]                  open_hit;
  logic [LANES-1:0]                  close_hit;
  logic [LANES-1:0][ENTRY_BITS-1:0]  open_entry;
  logic [LANES-1:0][ENTRY_BITS-1:0]  close_entry;
  logic [ENTRIES-1:0]                entry_kept;
  logic [ENTRIES-1:0]                entry_free;     // empty, or below every lane's next segment
  logic [LANES-1:0]                  kept_missing;
  logic [LANES-1:0]                  ahead_missing;
  logic [LANES-1:0][INDEX_BITS-1:0]  lane_missing_index;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic kept;
      kept = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (active[k] && entry_index[e] == open_index[k] && !open_zero[k]) begin
          kept = 1'b1;
        end
        if (active[k] && room[k] && entry_index[e] == close_index[k]) begin
          kept = 1'b1;
        end
      end
      entry_kept[e] <= entry_valid[e] && kept;
      entry_free[e] <= !entry_valid[e] || {1'b0, entry_index[e]} < floor_index;
    end
    open_hit <= open_found;
    close_hit <= close_found;
    open_entry <= open_at;
    close_entry <= close_at;
    kept_missing <= lane_kept_missing;
    ahead_missing <= lane_ahead_missing;
    lane_missing_index <= lane_first;
  end

  // LOWEST MISSING BOUNDARY
  // A kept boundary goes first, and one fetched ahead only when no kept one is missing.
  logic                   missing;
  logic                   missing_kept;
  logic [INDEX_BITS-1:0]  missing_index;

  always_comb begin
    missing = 1'b0;
    missing_kept = 1'b0;
    missing_index = '0;
    for (int k = 0; k < LANES; k++) begin
      if (kept_missing[k] && (!missing_kept || lane_missing_index[k] < missing_index)) begin
        missing = 1'b1;
        missing_kept = 1'b1;
        missing_index = lane_missing_index[k];
      end else if (ahead_missing[k] && !missing_kept && (!missing || lane_missing_index[k] < missing_index)) begin
        missing = 1'b1;
        missing_index = lane_missing_index[k];
      end
    end
  end

  // REQUESTS AND RESULTS
  // A result goes to a free entry, else to one that is not kept and that no segment is being read from.
  // A boundary fetched ahead that finds no free entry is dropped.
  logic                   walking;
  logic [ENTRY_BITS-1:0]  walk_open;
  logic [ENTRY_BITS-1:0]  walk_close;
  logic [ENTRY_BITS-1:0]  victim;
  logic                   victim_found;
  logic                   victim_free;
  logic                   request;

  always_comb begin
    logic [ENTRIES-1:0] busy;
    busy = entry_kept;
    if (walking) begin
      busy[walk_open] = 1'b1;
      busy[walk_close] = 1'b1;
    end
    victim = '0;
    victim_found = 1'b0;
    victim_free = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        victim = ENTRY_BITS'(e);
        victim_found = 1'b1;
      end
    end
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!busy[e] && entry_free[e]) begin
        victim = ENTRY_BITS'(e);
        victim_free = 1'b1;
      end
    end
  end

  assign request = running && !pending && settle == '0 && missing && (missing_kept || entry_free != '0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bound_ready <= 1'b0;
      request_valid <= 1'b0;
      pending <= 1'b0;
      settle <= '0;
      entry_valid <= '0;
    end else begin
      // A result is not taken while a segment is read, nor while every entry is kept; a lane that can
      // send then frees one.
      bound_ready <= running && pending && bound_valid && !bound_ready && !walking
                     && (victim_found || !pending_kept);
      request_valid <= 1'b0;
      if (settle != '0) begin
        settle <= settle - 1'b1;
      end
      if (job_load) begin
        pending <= 1'b0;
        entry_valid <= '0;
        settle <= 2'd3;
      end else if (bound_take) begin
        pending <= 1'b0;
        if (pending_kept || victim_free) begin
          entry_valid[victim] <= 1'b1;
        end
        settle <= 2'd2;
      end else if (request) begin
        request_valid <= 1'b1;
        pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      request_index <= missing_index;
      pending_index <= missing_index;
      pending_kept <= missing_kept;
    end
    if (bound_take && (pending_kept || victim_free)) begin
      entry_index[victim] <= pending_index;
      for (int r = 0; r < FAN_IN; r++) begin
        entry_corank[victim][r] <= bound_corank[16*r +: LENGTH_BITS];
      end
      entry_straddle[victim] <= bound_straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && bound_take && pending_kept) begin
      kept_room : assert (victim_found);
    end
  end

  // LANE CHOICE
  // A segment is sent once both its boundaries are stored, its lane has fewer than SEGMENTS_AHEAD
  // segments sent and not yet emitted, and its read port's descriptor stage is free. The lanes take
  // turns from the one after the last served.
  logic [LANES-1:0][3:0]  emitted;
  logic [1:0]             descriptor_busy;
  logic [LANES-1:0]       eligible;
  logic [1:0]             turn;
  logic                   choose;
  logic [1:0]             chosen;

  for (genvar k = 0; k < LANES; k++) begin : g_eligible
    assign eligible[k] = active[k] && open_hit[k] && close_hit[k] && ahead[k] != 2'(SEGMENTS_AHEAD)
                         && !descriptor_busy[k / 2];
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
  // A segment is read from the store over two cycles a run, its opening boundary and then its closing
  // one, through a single read multiplexer, and each run's entry is sent from a register a cycle later.
  // The lookups are a cycle old, so a lane is not chosen again until its walk has ended.
  logic                      walk_phase;                 // 0: opening boundary, 1: closing
  logic [RUN_BITS-1:0]       walk_run;
  logic [1:0]                walk_lane;
  logic                      walk_first;                 // segment 0 opens at zero
  logic                      read_valid;
  logic [1:0]                read_lane;
  logic [RUN_BITS-1:0]       read_run;
  logic                      read_last;
  logic [LENGTH_BITS-1:0]    read_open;
  logic [LENGTH_BITS-1:0]    read_close;
  logic                      read_straddle;
  logic [LENGTH_BITS-1:0]    run_corank;

  assign choose = running && !walking && settle == '0 && eligible != '0;
  assign run_corank = entry_corank[walk_phase ? walk_close : walk_open][built_run(walk_run)];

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
      walk_open <= open_entry[chosen];
      walk_close <= close_entry[chosen];
      walk_first <= open_zero[chosen];
    end
    if (walking && !walk_phase) begin
      read_open <= walk_first ? '0 : run_corank;
    end
    if (walking && walk_phase) begin
      read_lane <= walk_lane;
      read_run <= walk_run;
      read_last <= walk_run == RUN_BITS'(FAN_IN - 1);
      read_close <= run_corank;
      read_straddle <= !walk_first && entry_straddle[walk_open];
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

  // JOB END
  logic all_emitted;

  always_comb begin
    all_emitted = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      all_emitted = all_emitted && emitted[k] == rounds;
    end
  end

  logic finishing;

  assign finishing = running && rounds_known && all_emitted && &port_idle && !pending && !walking && !read_valid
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
