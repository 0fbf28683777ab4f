// Fetch scheduler of one read port: fence loads, bracketing blocks and the run buffers of two lanes.
module mrg_fetch_scheduler
  import mrg_pkg::*;
#(
  parameter int PORT = 0                   // 0: lanes 0-1 and split runs 0-3, 1: lanes 2-3 and runs 4 and up
) (
  input  logic                                           clk,
  input  logic                                           reset_n,

  // JOB COPY, ONE ENTRY A CYCLE, THEN job_load
  input  logic                                           job_write,
  input  logic [4:0]                                     job_entry,         // 8 x field + run; fields: base, fence, length
  input  logic [33:0]                                    job_value,
  input  logic                                           job_load,

  // SEGMENTS OF THE TWO LANES, ONE RUN PER ENTRY
  input  logic                                           segment_valid,
  input  logic                                           segment_side,      // 0: lane 2*PORT, 1: lane 2*PORT+1
  input  logic [RUN_BITS-1:0]                            segment_run,
  input  logic [LENGTH_BITS-1:0]                         segment_start,
  input  logic [SEGMENT_COUNT_BITS-1:0]                  segment_count,
  input  logic                                           segment_last,      // the segment's last entry

  // BRACKETING BLOCK REQUESTS
  input  logic                                           bracket_valid,
  input  logic [1:0]                                     bracket_run,
  input  logic [7:0]                                     bracket_block,

  // RUN BUFFER CREDITS
  input  logic [1:0][FAN_IN-1:0]                         lane_credit,

  // READ ADDRESS CHANNEL
  output logic                                           arvalid,
  input  logic                                           arready,
  output logic [39:0]                                    araddr,
  output logic [5:0]                                     arid,

  // LANDING
  input  logic                                           land_valid,
  input  logic [5:0]                                     land_id,
  input  logic                                           land_error,
  output logic [3:0]                                     land_mask,
  output logic [7:0]                                     land_address,

  output logic                                           error_valid,
  output logic [39:0]                                    error_address,
  output logic                                           idle
);

  localparam int RUNS = port_runs(PORT);           // split runs of this port
  localparam int BEAT_BITS = LENGTH_BITS - 2;      // 64-byte beats of a run: 0 to 8,191
  localparam int TABLE_BITS = RUN_BITS + 1;        // record bases, then fence tables
  localparam int CREDIT_BITS = $clog2(BUFFER_RECORDS) + 1;

  // Read IDs. Each names one destination, and a destination's beats must
  // come back in order.
  //   00 s rrr : run buffer of run r in lane 2*PORT+s
  //   01 00 qq : bracketing block of split run 4*PORT+q
  //   01 01 qq : fence table of split run 4*PORT+q
  localparam logic [1:0] ID_LANE = 2'b00;
  localparam logic [3:0] ID_BRACKET = 4'b0100;
  localparam logic [3:0] ID_FENCE = 4'b0101;

  // JOB COPY
  logic [FAN_IN-1:0][33:0]               base;
  logic [RUNS-1:0][33:0]                 fence;
  logic [RUNS-1:0][LENGTH_BITS-1:0]      length;

  // Every port keeps all record bases, and the fences and lengths of its own
  // split runs.
  logic       own_run;
  logic [1:0] port_run;

  assign own_run = job_entry[2] == 1'(PORT);
  assign port_run = job_entry[1:0];

  always_ff @(posedge clk) begin
    if (job_write) begin
      case (job_entry[4:3])
        2'd0: base[job_entry[RUN_BITS-1:0]] <= job_value;
        2'd1: begin
          if (own_run) begin
            fence[port_run] <= job_value;
          end
        end
        default: begin
          if (own_run) begin
            length[port_run] <= job_value[LENGTH_BITS-1:0];
          end
        end
      endcase
    end
  end

  function automatic logic [33:0] table_base(input logic [TABLE_BITS-1:0] index,
                                             input logic [FAN_IN-1:0][33:0] bases,
                                             input logic [RUNS-1:0][33:0] fences);
    if (index[TABLE_BITS-1]) begin
      return fences[built_port_run(PORT, index[1:0])];
    end
    return bases[built_run(index[RUN_BITS-1:0])];
  endfunction

  // SEGMENT TABLES
  // Each lane has two segment slots. Every run walks them in order twice,
  // once to issue its range and once to land it, and a slot is freed when
  // all runs have landed their ranges from it. The job controller sends at
  // most two segments to a lane ahead of the last one emitted, so a free
  // slot is always waiting. A segment's runs are written into the free slot
  // one per entry, and its last entry opens the slot.
  logic [1:0][1:0]                                   slot_valid;
  logic [1:0]                                        write_slot;
  logic [1:0][1:0]                                   slot_write;
  logic [1:0][1:0]                                   slot_load;
  logic [1:0][1:0]                                   slot_free;
  logic [1:0][1:0][FAN_IN-1:0][BEAT_BITS-1:0]        first_beat;
  logic [1:0][1:0][FAN_IN-1:0][BEAT_BITS-1:0]        last_beat;
  logic [1:0][1:0][FAN_IN-1:0]                       skip_first;    // the range starts on an odd record
  logic [1:0][1:0][FAN_IN-1:0]                       skip_last;     // the range ends on an even record
  logic [1:0][1:0][FAN_IN-1:0]                       nonempty;
  logic [1:0][1:0][FAN_IN-1:0]                       single;        // the range has one beat
  logic [LENGTH_BITS-1:0]                            range_end;
  logic [BEAT_BITS-1:0]                              range_last_beat;

  assign range_end = segment_start + LENGTH_BITS'(segment_count);
  assign range_last_beat = BEAT_BITS'((range_end - 1'b1) >> 1);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 2; w++) begin
        slot_write[s][w] = segment_valid && segment_side == 1'(s) && write_slot[s] == 1'(w);
        slot_load[s][w] = slot_write[s][w] && segment_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 2; w++) begin
        for (int r = 0; r < FAN_IN; r++) begin
          if (slot_write[s][w] && segment_run == RUN_BITS'(r)) begin
            first_beat[s][w][r] <= segment_start[BEAT_BITS:1];
            last_beat[s][w][r] <= range_last_beat;
            skip_first[s][w][r] <= segment_start[0];
            skip_last[s][w][r] <= range_end[0];
            nonempty[s][w][r] <= segment_count != '0;
            single[s][w][r] <= segment_count == SEGMENT_COUNT_BITS'(1)
                             || (segment_count == SEGMENT_COUNT_BITS'(2) && !segment_start[0]);
          end
        end
      end
    end
  end

  // RUN STATE
  logic [1:0][FAN_IN-1:0][1:0]             issue_unpassed;   // per slot: range not yet entered
  logic [1:0][FAN_IN-1:0]                  issue_slot;
  logic [1:0][FAN_IN-1:0]                  issue_busy;
  logic [1:0][FAN_IN-1:0]                  issue_first;
  logic [1:0][FAN_IN-1:0][BEAT_BITS-1:0]   issue_cursor;
  logic [1:0][FAN_IN-1:0][CREDIT_BITS-1:0] credits;
  logic [1:0][FAN_IN-1:0]                  eligible;
  logic [1:0][FAN_IN-1:0]                  issue_step;       // picked in the last cycle
  logic [BEAT_BITS-1:0]                    issue_next;
  logic                                    pick_valid;
  logic [5:0]                              pick_id_q;
  logic [BEAT_BITS-1:0]                    pick_beat_q;
  logic [1:0][FAN_IN-1:0][1:0]             land_unpassed;
  logic [1:0][FAN_IN-1:0]                  land_slot;
  logic [1:0][FAN_IN-1:0]                  land_busy;
  logic [1:0][FAN_IN-1:0][BEAT_BITS-1:0]   land_cursor;
  logic [1:0][FAN_IN-1:0]                  land_last;        // the next beat to land ends its range
  logic [1:0][FAN_IN-1:0][1:0]             lane_mask;        // records of the next beat that are written
  logic [1:0][FAN_IN-1:0]                  lane_pick;
  logic [1:0][FAN_IN-1:0]                  lane_land;
  logic [BEAT_BITS-1:0]                    land_next_beat;

  // LANDING DECODE
  logic                   land_lane;
  logic                   land_bracket;
  logic                   land_fence;
  logic                   land_side;
  logic [RUN_BITS-1:0]    land_run;
  logic [1:0]             land_port_run;
  logic [RUN_BITS-1:0]    land_run_index;     // for lookups
  logic [1:0]             land_port_index;

  assign land_lane = land_id[5:4] == ID_LANE;
  assign land_bracket = land_id[5:2] == ID_BRACKET;
  assign land_fence = land_id[5:2] == ID_FENCE;
  assign land_side = land_id[3];
  assign land_run = land_id[RUN_BITS-1:0];
  assign land_port_run = land_id[1:0];
  assign land_run_index = built_run(land_run);
  assign land_port_index = built_port_run(PORT, land_port_run);

  // Only one run of a port is picked, and only one lands, in a cycle, so each
  // walk has one incrementer. The picked run's cursor moves on a cycle late,
  // because the run is not picked again in that cycle.
  assign issue_next = pick_beat_q + 1'b1;
  assign land_next_beat = land_cursor[land_side][land_run_index] + 1'b1;

  for (genvar s = 0; s < 2; s++) begin : g_side
    for (genvar r = 0; r < FAN_IN; r++) begin : g_run
      logic issue_enter;
      logic land_enter;
      logic issue_at_last;
      logic [1:0] issue_cost;
      logic land_next;
      logic land_step;
      logic land_enter_slot;
      logic step_last;

      // issue
      assign issue_at_last = issue_cursor[s][r] == last_beat[s][issue_slot[s][r]][r];
      assign issue_cost = 2'd2 - 2'(issue_first[s][r] && skip_first[s][issue_slot[s][r]][r])
                               - 2'(issue_at_last && skip_last[s][issue_slot[s][r]][r]);
      assign issue_enter = !issue_busy[s][r] && issue_unpassed[s][r][issue_slot[s][r]];

      // land
      // The mask of the next beat to land is kept in a register, so that the
      // steering's lookup is a plain selection.
      assign lane_land[s][r] = land_valid && land_lane && land_side == 1'(s) && land_run == RUN_BITS'(r)
                             && land_busy[s][r];
      assign land_enter = !land_busy[s][r] && land_unpassed[s][r][land_slot[s][r]];
      assign land_next = !land_slot[s][r];
      assign land_step = lane_land[s][r] && !land_last[s][r];
      assign land_enter_slot = land_busy[s][r] ? land_next : land_slot[s][r];
      assign step_last = land_next_beat == last_beat[s][land_slot[s][r]][r];
      assign issue_step[s][r] = pick_valid && pick_id_q == {ID_LANE, 1'(s), 3'(r)};

      // Eligibility is registered, and holds back two credits whatever the
      // beat. A run picked in one cycle is seen again only two cycles later,
      // because its lane is never picked twice in a row.
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          eligible[s][r] <= 1'b0;
        end else begin
          eligible[s][r] <= issue_busy[s][r] && credits[s][r] >= CREDIT_BITS'(2);
        end
      end

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          issue_unpassed[s][r] <= '0;
          issue_slot[s][r] <= 1'b0;
          issue_busy[s][r] <= 1'b0;
          issue_first[s][r] <= 1'b0;
          credits[s][r] <= CREDIT_BITS'(BUFFER_RECORDS);
          land_unpassed[s][r] <= '0;
          land_slot[s][r] <= 1'b0;
          land_busy[s][r] <= 1'b0;
        end else begin
          credits[s][r] <= credits[s][r] + CREDIT_BITS'(lane_credit[s][r])
                         - (lane_pick[s][r] ? CREDIT_BITS'(issue_cost) : '0);

          // issue walk
          for (int w = 0; w < 2; w++) begin
            if (slot_load[s][w]) begin
              issue_unpassed[s][r][w] <= 1'b1;
            end
          end
          if (issue_step[s][r]) begin
            issue_cursor[s][r] <= issue_next;
          end
          if (lane_pick[s][r]) begin
            issue_first[s][r] <= 1'b0;
            if (issue_at_last) begin
              issue_busy[s][r] <= 1'b0;
              issue_slot[s][r] <= !issue_slot[s][r];
            end
          end else if (issue_enter) begin
            issue_unpassed[s][r][issue_slot[s][r]] <= 1'b0;
            if (nonempty[s][issue_slot[s][r]][r]) begin
              issue_busy[s][r] <= 1'b1;
              issue_first[s][r] <= 1'b1;
              issue_cursor[s][r] <= first_beat[s][issue_slot[s][r]][r];
            end else begin
              issue_slot[s][r] <= !issue_slot[s][r];
            end
          end

          // land walk
          // After the last beat of a range the next range is entered at once,
          // because its first beat may land in the very next cycle.
          for (int w = 0; w < 2; w++) begin
            if (slot_load[s][w]) begin
              land_unpassed[s][r][w] <= 1'b1;
            end
          end
          if (land_step) begin
            land_cursor[s][r] <= land_next_beat;
          end else if (lane_land[s][r]) begin
            if (land_unpassed[s][r][land_next]) begin
              land_unpassed[s][r][land_next] <= 1'b0;
              if (nonempty[s][land_next][r]) begin
                land_slot[s][r] <= land_next;
                land_cursor[s][r] <= first_beat[s][land_next][r];
              end else begin
                land_busy[s][r] <= 1'b0;
              end
            end else begin
              land_busy[s][r] <= 1'b0;
              land_slot[s][r] <= land_next;
            end
          end else if (land_enter) begin
            land_unpassed[s][r][land_slot[s][r]] <= 1'b0;
            if (nonempty[s][land_slot[s][r]][r]) begin
              land_busy[s][r] <= 1'b1;
              land_cursor[s][r] <= first_beat[s][land_slot[s][r]][r];
            end else begin
              land_slot[s][r] <= land_next;
            end
          end
        end
      end

      // next beat's mask
      always_ff @(posedge clk) begin
        if (land_step) begin
          land_last[s][r] <= step_last;
          lane_mask[s][r] <= {!(step_last && skip_last[s][land_slot[s][r]][r]), 1'b1};
        end else if (lane_land[s][r] || land_enter) begin
          land_last[s][r] <= single[s][land_enter_slot][r];
          lane_mask[s][r] <= {!(single[s][land_enter_slot][r] && skip_last[s][land_enter_slot][r]),
                              !skip_first[s][land_enter_slot][r]};
        end
      end

      always_ff @(posedge clk) begin
        if (reset_n) begin
          no_credit_overflow : assert (!(lane_credit[s][r] && credits[s][r] == CREDIT_BITS'(BUFFER_RECORDS)));
          no_stray_beat : assert (!(land_valid && land_lane && land_side == 1'(s) && land_run == RUN_BITS'(r)
                                    && !land_busy[s][r]));
        end
      end
    end

    // slots
    for (genvar w = 0; w < 2; w++) begin : g_slot_state
      logic [FAN_IN-1:0] run_clear;

      for (genvar r = 0; r < FAN_IN; r++) begin : g_run
        assign run_clear[r] = !issue_unpassed[s][r][w] && !land_unpassed[s][r][w]
                            && !(issue_busy[s][r] && issue_slot[s][r] == 1'(w))
                            && !(land_busy[s][r] && land_slot[s][r] == 1'(w));
      end

      assign slot_free[s][w] = slot_valid[s][w] && &run_clear;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid[s] <= '0;
        write_slot[s] <= 1'b0;
      end else begin
        for (int w = 0; w < 2; w++) begin
          if (slot_load[s][w]) begin
            slot_valid[s][w] <= 1'b1;
          end else if (slot_free[s][w]) begin
            slot_valid[s][w] <= 1'b0;
          end
        end
        if (segment_valid && segment_last && segment_side == 1'(s)) begin
          write_slot[s] <= !write_slot[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        no_slot_overwrite : assert (!(segment_valid && segment_side == 1'(s) && slot_valid[s][write_slot[s]]));
      end
    end
  end

  // BRACKETING BLOCKS
  logic [RUNS-1:0]                  bracket_busy;        // beats left to issue
  logic [RUNS-1:0]                  bracket_landing;     // beats left to land
  logic [RUNS-1:0][7:0]             block;
  logic [RUNS-1:0][4:0]             bracket_cursor;
  logic [RUNS-1:0][4:0]             bracket_land_cursor;
  logic [RUNS-1:0][4:0]             bracket_last;
  logic [RUNS-1:0]                  bracket_land_last;   // the next beat to land is the block's last
  logic [RUNS-1:0]                  bracket_odd;         // the block ends on an even record
  logic [RUNS-1:0]                  bracket_pick;
  logic [RUNS-1:0]                  bracket_land;

  for (genvar q = 0; q < RUNS; q++) begin : g_bracket
    logic [LENGTH_BITS:0] beyond;
    logic [6:0]           records;
    logic                 request;

    // records of the block: the run's length less 64 per block before it, at most 64
    assign beyond = {1'b0, length[q]} - {1'b0, bracket_block, 6'b0};
    assign records = beyond[LENGTH_BITS] ? 7'd0
                   : beyond[LENGTH_BITS-1:6] != '0 ? 7'd64
                   : 7'(beyond[5:0]);
    assign request = bracket_valid && bracket_run == 2'(q) && records != '0;
    assign bracket_land[q] = land_valid && land_bracket && land_port_run == 2'(q) && bracket_landing[q];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bracket_busy[q] <= 1'b0;
        bracket_landing[q] <= 1'b0;
      end else begin
        if (request) begin
          bracket_busy[q] <= 1'b1;
          bracket_landing[q] <= 1'b1;
          bracket_cursor[q] <= '0;
          bracket_land_cursor[q] <= '0;
          block[q] <= bracket_block;
          bracket_last[q] <= 5'((records - 1'b1) >> 1);
          bracket_land_last[q] <= records <= 7'd2;
          bracket_odd[q] <= records[0];
        end else begin
          if (bracket_pick[q]) begin
            bracket_cursor[q] <= bracket_cursor[q] + 1'b1;
            if (bracket_cursor[q] == bracket_last[q]) begin
              bracket_busy[q] <= 1'b0;
            end
          end
          if (bracket_land[q]) begin
            bracket_land_cursor[q] <= bracket_land_cursor[q] + 1'b1;
            bracket_land_last[q] <= bracket_land_cursor[q] + 5'd1 == bracket_last[q];
            if (bracket_land_last[q]) begin
              bracket_landing[q] <= 1'b0;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        no_second_request : assert (!(bracket_valid && bracket_run == 2'(q) && bracket_landing[q]));
      end
    end
  end

  // FENCE TABLES
  logic                              job_started;
  logic                              fence_active;
  logic [1:0]                        fence_run;
  logic [6:0]                        fence_cursor;
  logic [RUNS-1:0][6:0]              fence_beats;
  logic [RUNS-1:0][8:0]              fence_count;
  logic [RUNS-1:0][6:0]              fence_land_cursor;
  logic [RUNS-1:0]                   fence_land_last;     // the next beat to land is the table's last
  logic [RUNS-1:0][3:0]              fence_tail;          // fences held by the last beat
  logic                              fence_available;
  logic                              fence_pick;
  logic [RUNS-1:0]                   fence_land;

  for (genvar q = 0; q < RUNS; q++) begin : g_fence
    assign fence_beats[q] = 7'((length[q] + 15'd255) >> 8);
    assign fence_count[q] = 9'((length[q] + 15'd63) >> 6);
    assign fence_tail[q] = {fence_count[q][1:0] == 2'd0,
                            fence_count[q][1:0] == 2'd0 || fence_count[q][1:0] == 2'd3,
                            fence_count[q][1:0] != 2'd1,
                            1'b1};
    assign fence_land[q] = land_valid && land_fence && land_port_run == 2'(q);
  end

  assign fence_available = fence_active && fence_cursor != fence_beats[built_port_run(PORT, fence_run)];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_started <= 1'b0;
      fence_active <= 1'b0;
    end else begin
      job_started <= job_load;
      if (job_started) begin
        fence_active <= 1'b1;
        fence_run <= '0;
        fence_cursor <= '0;
        fence_land_cursor <= '0;
        for (int q = 0; q < RUNS; q++) begin
          fence_land_last[q] <= fence_beats[q] == 7'd1;
        end
      end else begin
        if (fence_pick) begin
          fence_cursor <= fence_cursor + 1'b1;
        end else if (fence_active && !fence_available) begin
          if (fence_run == 2'(RUNS - 1)) begin
            fence_active <= 1'b0;
          end
          fence_run <= fence_run + 1'b1;
          fence_cursor <= '0;
        end
        for (int q = 0; q < RUNS; q++) begin
          if (fence_land[q]) begin
            fence_land_cursor[q] <= fence_land_cursor[q] + 1'b1;
            fence_land_last[q] <= fence_land_cursor[q] + 7'd2 == fence_beats[q];
          end
        end
      end
    end
  end

  // PICK
  // One read per cycle. A lane, or the split partition, never gets two
  // consecutive cycles, because each takes at most a record per cycle.
  localparam logic [1:0] LAST_NONE = 2'd0;
  localparam logic [1:0] LAST_SPLIT = 2'd1;
  localparam logic [1:0] LAST_SIDE0 = 2'd2;
  localparam logic [1:0] LAST_SIDE1 = 2'd3;

  logic [1:0]                        last_class;
  logic                              last_side;
  logic [1:0][FAN_IN-1:0]            pointer;          // runs at or above the last grant's successor
  logic [1:0][FAN_IN-1:0]            side_grant;
  logic [1:0]                        side_ready;
  logic [1:0]                        side_pick;
  logic [1:0][RUN_BITS-1:0]          side_run;
  logic [RUNS-1:0]                   bracket_pointer;  // runs above the last bracket grant
  logic [RUNS-1:0]                   bracket_grant;
  logic [1:0]                        bracket_choice;
  logic                              split_ready;
  logic                              pick_allowed;
  logic                              pick;
  logic [5:0]                        pick_id;
  logic [TABLE_BITS-1:0]             pick_table;
  logic [BEAT_BITS-1:0]              pick_beat;

  // Lowest requester at or above the pointer, else the lowest of all, as a one-hot grant.
  function automatic logic [FAN_IN-1:0] round_robin(input logic [FAN_IN-1:0] request,
                                                    input logic [FAN_IN-1:0] above);
    logic [FAN_IN-1:0] upper;
    logic [FAN_IN-1:0] choice;
    upper = request & above;
    choice = upper != '0 ? upper : request;
    return choice & (~choice + 1'b1);
  endfunction

  function automatic logic [RUN_BITS-1:0] one_hot_index(input logic [FAN_IN-1:0] grant);
    logic [RUN_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < FAN_IN; i++) begin
      index |= grant[i] ? RUN_BITS'(i) : '0;
    end
    return index;
  endfunction

  always_comb begin
    logic [RUNS-1:0] upper;
    logic [RUNS-1:0] choice;
    upper = bracket_busy & bracket_pointer;
    choice = upper != '0 ? upper : bracket_busy;
    bracket_grant = choice & (~choice + 1'b1);
    bracket_choice = '0;
    for (int q = 0; q < RUNS; q++) begin
      bracket_choice |= bracket_grant[q] ? 2'(q) : 2'd0;
    end
    bracket_choice = built_port_run(PORT, bracket_choice);
  end

  for (genvar s = 0; s < 2; s++) begin : g_side_pick
    assign side_grant[s] = round_robin(eligible[s], pointer[s]);
    assign side_run[s] = one_hot_index(side_grant[s]);
  end

  assign split_ready = (fence_available || |bracket_busy) && last_class != LAST_SPLIT;
  assign side_ready[0] = |eligible[0] && last_class != LAST_SIDE0;
  assign side_ready[1] = |eligible[1] && last_class != LAST_SIDE1;

  always_comb begin
    side_pick = '0;
    if (pick_allowed && !split_ready) begin
      if (side_ready[0] && side_ready[1]) begin
        side_pick[!last_side] = 1'b1;
      end else begin
        side_pick = side_ready;
      end
    end
  end

  assign fence_pick = pick_allowed && split_ready && fence_available;
  assign bracket_pick = (pick_allowed && split_ready && !fence_available) ? bracket_grant : '0;

  for (genvar s = 0; s < 2; s++) begin : g_lane_pick
    for (genvar r = 0; r < FAN_IN; r++) begin : g_run
      assign lane_pick[s][r] = side_pick[s] && side_grant[s][r];
    end
  end

  assign pick = fence_pick || |bracket_pick || |side_pick;

  always_comb begin
    if (fence_pick) begin
      pick_id = {ID_FENCE, fence_run};
      pick_table = {1'b1, RUN_BITS'(fence_run)};
      pick_beat = BEAT_BITS'(fence_cursor);
    end else if (|bracket_pick) begin
      pick_id = {ID_BRACKET, bracket_choice};
      pick_table = {1'b0, RUN_BITS'(4 * PORT) + RUN_BITS'(bracket_choice)};
      pick_beat = {block[bracket_choice], bracket_cursor[bracket_choice]};
    end else begin
      pick_id = {ID_LANE, side_pick[1], 3'(side_run[side_pick[1]])};
      pick_table = {1'b0, side_run[side_pick[1]]};
      pick_beat = issue_cursor[side_pick[1]][built_run(side_run[side_pick[1]])];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_class <= LAST_NONE;
      last_side <= 1'b0;
      pointer <= '0;
      bracket_pointer <= '0;
    end else begin
      last_class <= fence_pick || |bracket_pick ? LAST_SPLIT
                  : side_pick[0] ? LAST_SIDE0
                  : side_pick[1] ? LAST_SIDE1
                  : LAST_NONE;
      for (int s = 0; s < 2; s++) begin
        if (side_pick[s]) begin
          last_side <= 1'(s);
          pointer[s] <= ~((side_grant[s] << 1) - 1'b1);
        end
      end
      if (|bracket_pick) begin
        bracket_pointer <= ~((bracket_grant << 1) - 1'b1);
      end
    end
  end

  // REQUEST PIPELINE
  // A picked read is held in the pick register, then in a spare register
  // while the skid buffer at the port is full. A pick is allowed only when
  // the spare is sure to be free, so the pick register can always move on.
  logic [33:0]           pick_base_q;
  logic [33:0]           pick_address;
  logic                  spare_valid;
  logic [33:0]           spare_address;
  logic [5:0]            spare_id;
  logic                  spare_load;
  logic                  skid_valid;
  logic [33:0]           skid_address;
  logic [5:0]            skid_id;
  logic                  skid_ready;
  logic                  skid_load;
  logic                  upstream_valid;
  logic [33:0]           upstream_address;
  logic [5:0]            upstream_id;
  logic                  output_load;
  logic [33:0]           output_address;
  logic                  error_pending;     // the first failing beat takes the pick register
  logic [TABLE_BITS-1:0] error_table;
  logic [BEAT_BITS-1:0]  error_beat;

  assign pick_address = pick_base_q + 34'(pick_beat_q);

  assign skid_ready = !skid_valid;
  assign upstream_valid = skid_ready && (spare_valid || pick_valid);
  assign upstream_address = spare_valid ? spare_address : pick_address;
  assign upstream_id = spare_valid ? spare_id : pick_id_q;
  assign spare_load = pick_valid && (spare_valid ? skid_ready : !skid_ready);
  assign pick_allowed = !(spare_load || (spare_valid && !skid_ready)) && !error_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      pick_valid <= pick;
      spare_valid <= spare_load || (spare_valid && !skid_ready);
    end
    if (pick || error_pending) begin
      pick_id_q <= pick_id;
      pick_base_q <= table_base(error_pending ? error_table : pick_table, base, fence);
      pick_beat_q <= error_pending ? error_beat : pick_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_address <= pick_address;
      spare_id <= pick_id_q;
    end
  end

  // SKID BUFFER AT THE PORT
  // arready reaches only the load enables of the output and skid registers.
  assign output_load = !arvalid || arready;
  assign skid_load = !output_load && upstream_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      arvalid <= skid_valid || upstream_valid;
      skid_valid <= 1'b0;
    end else if (upstream_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_address <= skid_valid ? skid_address : upstream_address;
      arid <= skid_valid ? skid_id : upstream_id;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_address <= upstream_address;
      skid_id <= upstream_id;
    end
  end

  assign araddr = {output_address, 6'b0};

  // LANDING LOOKUP
  // Bracket and fence beats always hold a wanted first record, so only run
  // buffer beats can lose record 0.
  logic [TABLE_BITS-1:0] land_table;
  logic [BEAT_BITS-1:0]  land_beat;

  always_comb begin
    land_mask = '0;
    land_address = '0;
    land_table = '0;
    land_beat = '0;
    if (land_lane) begin
      land_mask = {2'b00, lane_mask[land_side][land_run_index]};
      land_table = {1'b0, land_run};
      land_beat = land_cursor[land_side][land_run_index];
    end else if (land_bracket) begin
      land_mask = {2'b00, !(bracket_land_last[land_port_index] && bracket_odd[land_port_index]), 1'b1};
      land_address = {2'b0, bracket_land_cursor[land_port_index], 1'b0};
      land_table = {1'b0, RUN_BITS'(4 * PORT) + RUN_BITS'(land_port_run)};
      land_beat = {block[land_port_index], bracket_land_cursor[land_port_index]};
    end else if (land_fence) begin
      land_mask = fence_land_last[land_port_index] ? fence_tail[land_port_index] : 4'b1111;
      land_address = {fence_land_cursor[land_port_index][5:0], 2'b0};
      land_table = {1'b1, RUN_BITS'(land_port_run)};
      land_beat = BEAT_BITS'(fence_land_cursor[land_port_index]);
    end
  end

  // READ ERROR
  // Only the first failing beat of the job is reported, and at once, so that
  // the two ports report in order of arrival. Its address is formed later by
  // the pick register's adder, in a cycle kept free of picks.
  logic        error_seen;
  logic        error_forming;
  logic [33:0] error_offset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_seen <= 1'b0;
      error_pending <= 1'b0;
      error_forming <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      error_pending <= 1'b0;
      error_forming <= error_pending;
      error_valid <= 1'b0;
      if (job_load) begin
        error_seen <= 1'b0;
      end else if (land_valid && land_error && !error_seen) begin
        error_seen <= 1'b1;
        error_pending <= 1'b1;
        error_valid <= 1'b1;
      end
    end
    if (land_valid && land_error && !error_seen) begin
      error_table <= land_table;
      error_beat <= land_beat;
    end
    if (error_forming) begin
      error_offset <= pick_address;
    end
  end

  assign error_address = {error_offset, 6'b0};

  // OUTSTANDING READS
  logic [10:0] outstanding;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      idle <= 1'b1;
    end else begin
      outstanding <= outstanding + 11'(pick) - 11'(land_valid);
      idle <= outstanding == '0 && !pick && !pick_valid && !spare_valid && !arvalid && !skid_valid
           && !job_started && !fence_active && bracket_busy == '0 && bracket_landing == '0
           && !error_pending && !error_forming;
    end
  end

endmodule
