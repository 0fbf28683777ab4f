// Split record search: repeats block loads and probes of loaded records until every co-rank is exact.
module mrg_split_record_search
  import mrg_pkg::*;
#(
  parameter int RANK_BITS = 18
) (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          job_start,
  input  logic                          forget,           // the next rank starts from the runs' starts
  input  logic                          fences_loaded,
  input  logic [FAN_IN*LENGTH_BITS-1:0] length,
  input  logic [RANK_BITS-1:0]          total,
  input  logic                          rank_valid,
  input  logic [RANK_BITS-1:0]          rank,

  // BOUNDS
  output logic                          bounds_start,
  output logic [RANK_BITS-1:0]          step,
  output logic                          commit,
  output logic [FAN_IN*LENGTH_BITS-1:0] commit_value,
  output logic                          force_write,
  output logic [RUN_BITS-1:0]           force_run,
  output logic [LENGTH_BITS-1:0]        force_value,
  output logic                          decide,
  output logic [RUN_BITS-1:0]           own_run,
  output logic [LENGTH_BITS-1:0]        own_position,
  output logic [1:0]                    count_valid,
  output logic [1:0][1:0]               count_run,
  output logic [1:0][LENGTH_BITS-1:0]   count_low,
  output logic [1:0][LENGTH_BITS-1:0]   count_high,
  input  logic                          bounds_busy,
  input  logic                          decided,
  input  logic                          crossed,
  input  logic [FAN_IN*LENGTH_BITS-1:0] lo,
  input  logic [FAN_IN*LENGTH_BITS-1:0] hi,
  input  logic [FAN_IN*LENGTH_BITS-1:0] prev,
  input  logic [RANK_BITS-1:0]          sum_lo,
  input  logic [RANK_BITS-1:0]          sum_hi,

  // FENCE SEARCH
  output logic                          fence_start,
  input  logic                          fence_done,

  // FENCE READS, AND THE FENCE SEARCH'S USE OF THE COMPARATORS
  input  logic                          fence_probe_load,
  input  logic                          fence_probe_half,
  input  logic                          fence_compare,
  output logic [1:0]                    fence_key_below,
  output logic [1:0]                    fence_read_valid,
  output logic [1:0][1:0]               fence_read_run,
  output logic [1:0][7:0]               fence_read_address,
  input  logic [1:0][KEY_BITS-1:0]      fence_read_key,

  // BRACKETING BLOCKS
  output logic [FAN_IN-1:0]             load,
  output logic [7:0]                    load_block,
  input  logic [FAN_IN*8-1:0]           block,
  input  logic [FAN_IN-1:0]             block_valid,
  output logic [1:0]                    read_valid,
  output logic [1:0][1:0]               read_run,
  output logic [1:0][5:0]               read_address,
  input  logic [1:0][ORDER_BITS-1:0]    read_order,

  // BOUNDARY RESULT
  output logic                          boundary_valid,
  input  logic                          boundary_ready,
  output logic [FAN_IN*LENGTH_BITS-1:0] boundary_corank,
  output logic                          boundary_straddle,
  output logic                          boundary_error
);

  localparam int PASS_LIMIT = 90;       // 8 runs x 11 range cuts, the exact pass and one for key blocks, kept at 7 runs
  localparam int FRACTION_BITS = 6;

  typedef enum logic [4:0] {
    IDLE,
    BEGIN,
    INIT_WAIT,
    FENCE_WAIT,
    LOOP,
    DIVIDE,
    CHOOSE,
    LOAD,
    LOAD_WAIT,
    SEARCH_NEXT,
    MIDDLE,
    SCAN,
    READ,
    READ_WAIT,
    READ_CAPTURE,
    COUNT,
    DECIDE,
    DECIDE_WAIT,
    AFTER_PROBE,
    CUT_DONE,
    FORCE,
    EMIT
  } state_t;

  typedef enum logic [2:0] {
    STEP_LAST,        // largest last record of the open parts
    STEP_MIDDLE,
    STEP_FIRST_HIGH,  // largest first record
    STEP_LAST_LOW,    // smallest last record
    STEP_BELOW,       // largest record below the boundary
    STEP_ABOVE        // records above the boundary against it
  } step_t;

  typedef enum logic [2:0] {
    RUN_START,
    RUN_SEARCH,
    RUN_EDGE_READ,
    RUN_EDGE_WAIT,
    RUN_DONE
  } run_state_t;

  state_t                             state;
  step_t                              search_step;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] lo_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] hi_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] prev_run;
  logic [FAN_IN-1:0][7:0]             block_run;
  logic [RANK_BITS-1:0]               prev_rank;
  logic                               prev_straddle;
  logic                               prev_error;

  assign length_run = length;
  assign lo_run = lo;
  assign hi_run = hi;
  assign prev_run = prev;
  assign block_run = block;

  // RUN FLAGS
  logic [FAN_IN-1:0]                  exact_run;
  logic [FAN_IN-1:0]                  part_open;       // the loaded block holds a record of the window
  logic [FAN_IN-1:0]                  above_missing;
  logic [FAN_IN-1:0]                  below_missing;
  logic                               all_exact;
  logic [FAN_IN-1:0]                  stuck;
  logic [FAN_IN-1:0]                  middle_eligible;
  logic [RUN_BITS-1:0]                middle_run;
  logic [LENGTH_BITS-1:0]             middle_position;

  always_comb begin
    for (int t = 0; t < FAN_IN; t++) begin
      logic [LENGTH_BITS-1:0] c;
      logic [8:0]             last_block;
      c = lo_run[t];
      last_block = 9'((hi_run[t] - 15'd1) >> 6);
      exact_run[t] = lo_run[t] == hi_run[t];
      part_open[t] = !exact_run[t] && block_valid[t] && lo_run[t][14:6] <= {1'b0, block_run[t]}
                     && last_block >= {1'b0, block_run[t]};
      above_missing[t] = c < length_run[t] && c[5:0] != 6'd0
                         && !(block_valid[t] && block_run[t] == c[13:6]);
      below_missing[t] = c > prev_run[t]
                         && !(block_valid[t] && {1'b0, block_run[t]} == 9'((c - 15'd1) >> 6));
    end
  end

  assign all_exact = &exact_run;

  // LOADED PART OF ONE RUN'S WINDOW PER HALF
  // Counting, scans and the choice of a middle probe look at one run of each half at a time.
  logic [1:0][1:0]                    part_select;
  logic [3:0]                         choose_index;
  logic [RUN_BITS-1:0]                force_index;
  logic [1:0][LENGTH_BITS-1:0]        part_start;      // first record of the loaded block
  logic [1:0][LENGTH_BITS-1:0]        part_end;        // end of the loaded block
  logic [1:0][LENGTH_BITS-1:0]        part_first;
  logic [1:0][LENGTH_BITS-1:0]        part_last;
  logic [1:0][LENGTH_BITS-1:0]        part_lo;
  logic [1:0][LENGTH_BITS-1:0]        part_hi;
  logic [1:0][LENGTH_BITS-1:0]        part_length;
  logic [1:0][LENGTH_BITS-1:0]        part_prev;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int                     t;
      logic [LENGTH_BITS-1:0] reach;
      t = 4 * h + int'(built_port_run(h, part_select[h]));
      part_lo[h] = lo_run[t];
      part_hi[h] = hi_run[t];
      part_length[h] = length_run[t];
      part_prev[h] = prev_run[t];
      part_start[h] = {1'b0, block_run[t], 6'd0};
      reach = part_start[h] + LENGTH_BITS'(BLOCK_RECORDS);
      part_end[h] = (reach < part_length[h]) ? reach : part_length[h];
      part_first[h] = (part_lo[h] > part_start[h]) ? part_lo[h] : part_start[h];
      part_last[h] = (part_hi[h] < part_end[h]) ? part_hi[h] : part_end[h];
    end
  end

  // PROBE RECORD
  logic [KEY_BITS-1:0]                probe_key;
  logic [SEQ_BITS-1:0]                probe_sequence;   // inverted sequence number
  logic [RUN_BITS-1:0]                probe_run;
  logic [LENGTH_BITS-1:0]             probe_position;

  // COMPARATORS, ONE PER HALF
  logic [1:0]                         operand_fence;    // operand is a fence key, not a record
  logic [1:0][RUN_BITS-1:0]           operand_run;
  logic [1:0]                         key_less;
  logic [1:0]                         key_equal;
  logic [1:0]                         order_less;       // operand precedes the probe

  // The fence search counts with these comparators too, against a probe key it loads here.
  assign fence_key_below = key_less;

  for (genvar h = 0; h < 2; h++) begin : g_compare
    logic [KEY_BITS-1:0] key;
    logic [SEQ_BITS-1:0] inverted_sequence;
    assign key = operand_fence[h] ? fence_read_key[h] : read_order[h][ORDER_BITS-1:SEQ_BITS];
    assign inverted_sequence = read_order[h][SEQ_BITS-1:0];
    assign key_less[h] = key < probe_key;
    assign key_equal[h] = key == probe_key;
    assign order_less[h] = key_less[h] || (key_equal[h] && {inverted_sequence, operand_run[h]} < {probe_sequence, probe_run});
  end

  // READ PIPELINE TAGS
  logic [1:0]                         read_issue;
  logic [1:0]                         read_fence;
  logic [1:0][6:0]                    read_middle;
  logic [1:0][LENGTH_BITS-1:0]        read_position;
  logic [1:0][1:0]                    pipe_valid;
  logic [1:0][1:0]                    pipe_fence;
  logic [1:0][1:0][1:0]               pipe_run;
  logic [1:0][1:0][6:0]               pipe_middle;
  logic [1:0][1:0][LENGTH_BITS-1:0]   pipe_position;
  logic [1:0]                         compare_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      pipe_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pipe_valid[h] <= {pipe_valid[h][0], read_issue[h]};
        pipe_fence[h] <= {pipe_fence[h][0], read_fence[h]};
        pipe_run[h] <= {pipe_run[h][0], part_select[h]};
        pipe_middle[h] <= {pipe_middle[h][0], read_middle[h]};
        pipe_position[h] <= {pipe_position[h][0], read_position[h]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      compare_valid[h] = pipe_valid[h][1];
      operand_fence[h] = pipe_fence[h][1] || fence_compare;
      operand_run[h] = {1'(h), pipe_run[h][1]};
    end
  end

  // PER-RUN COUNT STATE
  run_state_t [FAN_IN-1:0]            run_state;
  logic [FAN_IN-1:0][5:0]             first_offset;    // window part within the block
  logic [FAN_IN-1:0][6:0]             last_offset;
  logic [FAN_IN-1:0][6:0]             low_step;
  logic [FAN_IN-1:0][6:0]             high_step;
  logic [FAN_IN-1:0]                  last_is_hi;
  logic [FAN_IN-1:0]                  last_is_edge;
  logic [FAN_IN-1:0]                  edge_fence;      // the edge is the next block's fence, else the block's first record
  logic [FAN_IN-1:0]                  edge_below;
  logic [FAN_IN-1:0]                  run_done;
  logic [1:0]                         slot;
  logic [4:0]                         scan_index;       // one candidate run every two cycles
  logic [1:0]                         take;             // the compared candidate goes into the probe
  logic [RUN_BITS-1:0]                take_run;
  logic [LENGTH_BITS-1:0]             take_position;
  logic                               scan_found;

  for (genvar t = 0; t < FAN_IN; t++) begin : g_done
    assign run_done[t] = run_state[t] == RUN_DONE;
  end

  // HALF PORTS
  logic [FAN_IN-1:0]                  scan_candidate;

  // Run of each half looked at in this cycle
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      case (state)
        SCAN: part_select[h] = scan_index[2:1];
        MIDDLE, READ: part_select[h] = probe_run[1:0];
        CHOOSE: part_select[h] = choose_index[1:0];
        FORCE: part_select[h] = force_index[1:0];
        default: part_select[h] = slot;
      endcase
    end
  end

  logic [1:0]                         count_turn;
  logic [1:0]                         count_read;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int                     t;
      logic [6:0]             middle;
      logic [6:0]             size;
      logic [LENGTH_BITS-1:0] first;
      logic [LENGTH_BITS-1:0] last;
      logic [LENGTH_BITS-1:0] found;
      logic [LENGTH_BITS-1:0] c;

      t = 4 * h + int'(built_port_run(h, part_select[h]));
      c = lo_run[t];
      middle = 7'((8'(low_step[t]) + 8'(high_step[t])) >> 1);
      size = last_offset[t] - 7'(first_offset[t]);
      first = part_start[h] + LENGTH_BITS'(first_offset[t]);
      last = part_start[h] + LENGTH_BITS'(last_offset[t]);
      found = first + LENGTH_BITS'(low_step[t]);

      // Counting turn
      // The slot walks four runs in each half, and in the upper half it passes the places of runs that are
      // not built.
      count_turn[h] = state == COUNT && int'(part_select[h]) < port_runs(h);
      count_read[h] = count_turn[h] && ((run_state[t] == RUN_SEARCH && low_step[t] != high_step[t])
                                        || run_state[t] == RUN_EDGE_READ);
      read_issue[h] = count_read[h];
      read_fence[h] = run_state[t] == RUN_EDGE_READ && edge_fence[t];
      read_middle[h] = middle;
      read_position[h] = '0;
      read_valid[h] = 1'b0;
      read_run[h] = part_select[h];
      read_address[h] = (run_state[t] == RUN_EDGE_READ) ? 6'd0 : first_offset[t] + 6'(middle);
      fence_read_valid[h] = 1'b0;
      fence_read_run[h] = part_select[h];
      fence_read_address[h] = 8'(part_end[h] >> 6);

      // Result of the run's count, clamped to its bounds
      count_valid[h] = 1'b0;
      count_run[h] = part_select[h];
      count_low[h] = part_lo[h];
      count_high[h] = part_hi[h];
      if (count_turn[h]) begin
        case (run_state[t])
          RUN_START: begin
            if (probe_run == RUN_BITS'(t)) begin
              count_valid[h] = 1'b1;
              count_low[h] = probe_position + 15'd1;
              count_high[h] = probe_position + 15'd1;
            end else if (exact_run[t]) begin
              count_valid[h] = 1'b1;
              count_high[h] = part_lo[h];
            end else if (!part_open[t] && part_lo[h] > part_end[h]) begin
              count_valid[h] = 1'b1;
            end
          end
          RUN_SEARCH: begin
            if (low_step[t] == high_step[t]) begin
              if (low_step[t] != 7'd0 && low_step[t] != size) begin
                count_valid[h] = 1'b1;
                count_low[h] = found;
                count_high[h] = found;
              end else if (low_step[t] == 7'd0) begin
                count_valid[h] = 1'b1;
                count_high[h] = first;
              end else if (last_is_hi[t]) begin
                count_valid[h] = 1'b1;
                count_low[h] = part_hi[h];
              end else if (!last_is_edge[t]) begin
                count_valid[h] = 1'b1;
                count_low[h] = last;
              end
            end
          end
          RUN_EDGE_WAIT: begin
            count_valid[h] = 1'b1;
            if (edge_fence[t]) begin
              count_low[h] = part_end[h];
              count_high[h] = edge_below[t] ? part_end[h] : part_hi[h];
            end else if (edge_below[t]) begin
              count_low[h] = part_hi[h];
            end
          end
          default: begin
          end
        endcase
      end

      // Scans read one candidate record of one run per cycle
      if (state == SCAN) begin
        read_issue[h] = scan_index < 5'(2 * FAN_IN) && !scan_index[0] && int'(scan_index[3]) == h && scan_candidate[t];
        read_fence[h] = 1'b0;
        case (search_step)
          STEP_FIRST_HIGH: read_position[h] = part_first[h];
          STEP_BELOW: read_position[h] = c - 15'd1;
          STEP_ABOVE: begin
            read_position[h] = c;
            read_fence[h] = c[5:0] == 6'd0;
          end
          default: read_position[h] = part_last[h] - 15'd1;
        endcase
        read_address[h] = read_position[h][5:0];
        fence_read_address[h] = read_position[h][13:6];
      end else if (state == READ) begin
        read_issue[h] = int'(probe_run[2]) == h;
        read_fence[h] = 1'b0;
        read_address[h] = probe_position[5:0];
      end
      read_valid[h] = read_issue[h] && !read_fence[h];
      fence_read_valid[h] = read_issue[h] && read_fence[h];
    end
  end

  always_comb begin
    for (int t = 0; t < FAN_IN; t++) begin
      case (search_step)
        STEP_BELOW: scan_candidate[t] = lo_run[t] > prev_run[t] && !below_missing[t];
        STEP_ABOVE: scan_candidate[t] = lo_run[t] < length_run[t];
        default: scan_candidate[t] = part_open[t];
      endcase
    end
  end

  // COUNT STATE UPDATES
  always_ff @(posedge clk) begin
    if (!reset_n || job_start || state == READ_CAPTURE || (state == SCAN && scan_index == 5'd0)) begin
      for (int t = 0; t < FAN_IN; t++) begin
        run_state[t] <= RUN_START;
      end
    end else if (state == COUNT) begin
      for (int h = 0; h < 2; h++) begin
        int         t;
        logic [6:0] size;
        t = 4 * h + int'(built_port_run(h, slot));
        size = last_offset[t] - 7'(first_offset[t]);
        case (int'(slot) < port_runs(h) ? run_state[t] : RUN_DONE)
          RUN_START: begin
            first_offset[t] <= part_first[h][5:0];
            last_offset[t] <= 7'(part_last[h] - part_start[h]);
            low_step[t] <= '0;
            high_step[t] <= 7'(part_last[h] - part_first[h]);
            last_is_hi[t] <= part_last[h] == part_hi[h];
            last_is_edge[t] <= part_last[h] == part_end[h] && part_end[h] < part_length[h];
            if (probe_run == RUN_BITS'(t) || exact_run[t]) begin
              run_state[t] <= RUN_DONE;
            end else if (part_open[t]) begin
              run_state[t] <= RUN_SEARCH;
            end else if (part_lo[h] >= part_end[h]) begin
              edge_fence[t] <= 1'b1;
              run_state[t] <= (part_lo[h] == part_end[h]) ? RUN_EDGE_READ : RUN_DONE;
            end else begin
              edge_fence[t] <= 1'b0;
              run_state[t] <= RUN_EDGE_READ;
            end
          end
          RUN_SEARCH: begin
            if (low_step[t] == high_step[t]) begin
              if (low_step[t] == size && !last_is_hi[t] && last_is_edge[t]) begin
                edge_fence[t] <= 1'b1;
                run_state[t] <= RUN_EDGE_READ;
              end else begin
                run_state[t] <= RUN_DONE;
              end
            end
          end
          RUN_EDGE_READ: begin
            run_state[t] <= RUN_EDGE_WAIT;
          end
          RUN_EDGE_WAIT: begin
            run_state[t] <= RUN_DONE;
          end
          default: begin
          end
        endcase
      end
    end
    if (state == COUNT) begin
      for (int h = 0; h < 2; h++) begin
        int t;
        t = 4 * h + int'(built_port_run(h, pipe_run[h][1]));
        if (compare_valid[h]) begin
          if (run_state[t] == RUN_SEARCH) begin
            if (order_less[h]) begin
              low_step[t] <= pipe_middle[h][1] + 7'd1;
            end else begin
              high_step[t] <= pipe_middle[h][1];
            end
          end else begin
            // A fence above the probe key, or a first record below the probe.
            edge_below[t] <= edge_fence[t] ? !(key_less[h] || key_equal[h]) : order_less[h];
          end
        end
      end
    end
  end

  // BLOCK CHOICE
  logic [6:0]                         fraction;
  logic [RANK_BITS:0]                 remainder;
  logic [2:0]                         divide_count;
  logic [19:0]                        product;
  logic [RUN_BITS-1:0]                product_run;
  logic                               product_valid;
  logic [LENGTH_BITS-1:0]             estimate;
  logic [RUN_BITS-1:0]                estimate_run;
  logic                               estimate_valid;
  logic [FAN_IN-1:0]                  load_mask;
  logic                               open_pass;
  logic                               below_needed;
  logic [6:0]                         passes;
  logic [RANK_BITS-1:0]               width;

  assign width = sum_hi - sum_lo;

  always_ff @(posedge clk) begin
    if (state == LOOP || state == CUT_DONE) begin
      remainder <= {1'b0, rank - sum_lo};
      divide_count <= 3'd0;
      fraction <= '0;
    end else if (state == DIVIDE) begin
      // One quotient bit per cycle: the first for a whole slack, then six fraction bits.
      logic [RANK_BITS:0] trial;
      trial = (divide_count == 3'd0) ? remainder : {remainder[RANK_BITS-1:0], 1'b0};
      divide_count <= divide_count + 3'd1;
      if (width != '0 && trial >= {1'b0, width}) begin
        remainder <= trial - {1'b0, width};
        fraction <= {fraction[5:0], 1'b1};
      end else begin
        remainder <= trial;
        fraction <= {fraction[5:0], 1'b0};
      end
    end
  end

  // The run's bounds ride along the estimate pipeline, so it reads them only once.
  logic [LENGTH_BITS-1:0]             product_lo;
  logic [LENGTH_BITS-1:0]             product_hi;
  logic [LENGTH_BITS-1:0]             estimate_lo;
  logic [LENGTH_BITS-1:0]             estimate_hi;

  always_ff @(posedge clk) begin
    logic [LENGTH_BITS-1:0] choose_lo;
    logic [LENGTH_BITS-1:0] choose_hi;
    choose_lo = part_lo[choose_index[2]];
    choose_hi = part_hi[choose_index[2]];
    product <= 20'(13'(choose_hi - choose_lo)) * 20'(fraction);
    product_lo <= choose_lo;
    product_hi <= choose_hi;
    product_run <= choose_index[2:0];
    estimate <= product_lo + 15'(product >> FRACTION_BITS);
    estimate_lo <= product_lo;
    estimate_hi <= product_hi;
    estimate_run <= product_run;
  end

  // Every stage down to load is reset. A raw reset over a single edge holds reset_n low for only three
  // edges, the depth of this pipeline, so a choice in flight would otherwise come out as a load.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      estimate_valid <= 1'b0;
    end else begin
      product_valid <= state == CHOOSE && choose_index < 4'(FAN_IN);
      estimate_valid <= product_valid;
    end
  end

  // A run whose block changes is loaded as soon as the block is chosen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load <= '0;
    end else begin
      load <= '0;
      if (state == LOOP || state == CUT_DONE) begin
        load_mask <= '0;
      end else if (estimate_valid) begin
        int t;
        logic [8:0] first_block;
        logic [8:0] last_block;
        logic [8:0] blocks;
        logic [8:0] floor_block;
        logic [8:0] ceiling_block;
        logic [8:0] guess;
        logic [7:0] pick;
        logic       need;
        logic       go;
        t = int'(built_run(estimate_run));
        first_block = 9'(estimate_lo >> 6);
        last_block = 9'((estimate_hi - 15'd1) >> 6);
        blocks = last_block - first_block + 9'd1;
        floor_block = first_block + (blocks >> 2);
        ceiling_block = last_block - (blocks >> 2);
        guess = (estimate == '0) ? 9'd0 : 9'((estimate - 15'd1) >> 6);
        if (estimate_lo != estimate_hi) begin
          pick = (guess < floor_block) ? floor_block[7:0] : (guess > ceiling_block) ? ceiling_block[7:0] : guess[7:0];
          need = 1'b1;
        end else begin
          pick = 8'((estimate_lo - 15'd1) >> 6);
          need = above_missing[t] || (below_missing[t] && (open_pass || below_needed));
        end
        go = need && length_run[t] != '0 && !(block_valid[t] && block_run[t] == pick);
        load_mask[t] <= go;
        load[t] <= go;
        load_block <= pick;
      end
    end
  end


  // CONTROL
  logic                               extremes_done;
  logic                               high_changed;
  logic                               cut_valid;
  logic                               cut_straddle;
  logic                               cut_missing;
  logic                               first_turn;
  logic [FAN_IN-1:0]                  pending;
  logic [RANK_BITS-1:0]               remaining;
  logic                               force_phase;      // room of the run, then its forced position
  logic [RANK_BITS-1:0]               force_room;

  assign middle_eligible = part_open & ~stuck;

  always_comb begin
    middle_run = '0;
    for (int t = FAN_IN - 1; t >= 0; t--) begin
      if (middle_eligible[t]) begin
        middle_run = RUN_BITS'(t);
      end
    end
  end

  assign middle_position = (part_first[probe_run[2]] + part_last[probe_run[2]] - 15'd1) >> 1;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      state <= IDLE;
      search_step <= STEP_LAST;
      prev_rank <= '0;
      prev_straddle <= 1'b0;
      prev_error <= 1'b0;
      bounds_start <= 1'b0;
      fence_start <= 1'b0;
      decide <= 1'b0;
      commit <= 1'b0;
      force_write <= 1'b0;
      choose_index <= '0;
      scan_index <= '0;
      slot <= '0;
      passes <= '0;
      pending <= '0;
      stuck <= '0;
      extremes_done <= 1'b0;
      high_changed <= 1'b0;
      below_needed <= 1'b0;
      open_pass <= 1'b0;
      scan_found <= 1'b0;
      cut_valid <= 1'b0;
      cut_straddle <= 1'b0;
      cut_missing <= 1'b0;
      take <= '0;
      force_phase <= 1'b0;
    end else begin
      bounds_start <= 1'b0;
      fence_start <= 1'b0;
      decide <= 1'b0;
      commit <= 1'b0;
      force_write <= 1'b0;
      case (state)
        IDLE: begin
          if (forget) begin
            prev_rank <= '0;
            prev_straddle <= 1'b0;
            prev_error <= 1'b0;
          end else if (rank_valid && fences_loaded) begin
            state <= BEGIN;
          end
        end

        // SET-UP
        // A repeated rank keeps the previous positions and the last rank takes the run lengths; both go
        // through the forcing loop, which adds nothing to the previous positions or all that is left.
        BEGIN: begin
          step <= rank - prev_rank;
          passes <= '0;
          below_needed <= 1'b0;
          if (rank == prev_rank) begin
            boundary_straddle <= prev_straddle;
            boundary_error <= prev_error;
            state <= FORCE;
          end else if (rank == total) begin
            boundary_straddle <= 1'b0;
            boundary_error <= 1'b0;
            state <= FORCE;
          end else begin
            bounds_start <= 1'b1;
            state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          if (!bounds_busy && !bounds_start) begin
            if (crossed) begin
              boundary_straddle <= 1'b0;
              boundary_error <= 1'b1;
              state <= FORCE;
            end else begin
              fence_start <= 1'b1;
              state <= FENCE_WAIT;
            end
          end
        end
        FENCE_WAIT: begin
          if (fence_done) begin
            if (crossed) begin
              boundary_straddle <= 1'b0;
              boundary_error <= 1'b1;
              state <= FORCE;
            end else begin
              state <= LOOP;
            end
          end
        end

        // PASSES
        LOOP: begin
          if (all_exact && above_missing == '0) begin
            search_step <= STEP_BELOW;
            scan_index <= '0;
            scan_found <= 1'b0;
            state <= SCAN;
          end else if (passes == 7'(PASS_LIMIT)) begin
            boundary_straddle <= 1'b0;
            boundary_error <= 1'b1;
            state <= FORCE;
          end else begin
            passes <= passes + 7'd1;
            open_pass <= !all_exact || above_missing != '0;
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (divide_count == 3'd6) begin
            choose_index <= '0;
            state <= CHOOSE;
          end
        end
        CHOOSE: begin
          choose_index <= choose_index + 4'd1;
          if (choose_index == 4'(FAN_IN + 2)) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          pending <= load_mask;
          state <= LOAD_WAIT;
        end
        LOAD_WAIT: begin
          if ((block_valid & pending) == pending) begin
            if (all_exact) begin
              state <= LOOP;
            end else begin
              search_step <= STEP_LAST;
              stuck <= '0;
              extremes_done <= 1'b0;
              scan_index <= '0;
              scan_found <= 1'b0;
              state <= SCAN;
            end
          end
        end

        // PROBES OF LOADED RECORDS
        SEARCH_NEXT: begin
          if (all_exact) begin
            state <= LOOP;
          end else if (middle_eligible != '0) begin
            search_step <= STEP_MIDDLE;
            probe_run <= middle_run;
            state <= MIDDLE;
          end else if (extremes_done) begin
            state <= LOOP;
          end else begin
            extremes_done <= 1'b1;
            search_step <= STEP_FIRST_HIGH;
            scan_index <= '0;
            scan_found <= 1'b0;
            state <= SCAN;
          end
        end
        SCAN: begin
          scan_index <= scan_index + 5'd1;
          if (scan_index == 5'(2 * FAN_IN + 2)) begin
            slot <= '0;
            if (search_step == STEP_BELOW) begin
              if (scan_found) begin
                search_step <= STEP_ABOVE;
                scan_index <= '0;
              end else begin
                state <= CUT_DONE;
              end
            end else if (search_step == STEP_ABOVE) begin
              state <= CUT_DONE;
            end else if (scan_found) begin
              state <= COUNT;
            end else begin
              state <= AFTER_PROBE;
            end
          end
        end
        MIDDLE: begin
          probe_position <= middle_position;
          state <= READ;
        end
        READ: begin
          state <= READ_WAIT;
        end
        READ_WAIT: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          slot <= '0;
          state <= COUNT;
        end
        COUNT: begin
          slot <= slot + 2'd1;
          if (&run_done && pipe_valid == '0) begin
            decide <= 1'b1;
            state <= DECIDE;
          end
        end
        DECIDE: begin
          state <= DECIDE_WAIT;
        end
        DECIDE_WAIT: begin
          if (!bounds_busy) begin
            state <= AFTER_PROBE;
          end
        end
        AFTER_PROBE: begin
          logic changed;
          changed = scan_found && decided;
          if (crossed) begin
            boundary_straddle <= 1'b0;
            boundary_error <= 1'b1;
            state <= FORCE;
          end else begin
            case (search_step)
              STEP_MIDDLE: begin
                if (!decided) begin
                  stuck[probe_run] <= 1'b1;
                end
                state <= SEARCH_NEXT;
              end
              STEP_FIRST_HIGH: begin
                high_changed <= changed;
                search_step <= STEP_LAST_LOW;
                scan_index <= '0;
                scan_found <= 1'b0;
                state <= SCAN;
              end
              STEP_LAST_LOW: begin
                if (high_changed || changed) begin
                  stuck <= '0;
                  state <= SEARCH_NEXT;
                end else begin
                  state <= LOOP;
                end
              end
              default: begin
                state <= SEARCH_NEXT;
              end
            endcase
          end
        end

        // CUT CHECK
        CUT_DONE: begin
          if (!cut_valid) begin
            boundary_straddle <= 1'b0;
            boundary_error <= 1'b1;
            state <= FORCE;
          end else if (cut_straddle || !cut_missing) begin
            boundary_straddle <= cut_straddle;
            boundary_error <= 1'b0;
            state <= EMIT;
          end else if (passes == 7'(PASS_LIMIT)) begin
            boundary_straddle <= 1'b0;
            boundary_error <= 1'b1;
            state <= FORCE;
          end else begin
            below_needed <= 1'b1;
            passes <= passes + 7'd1;
            open_pass <= 1'b0;
            state <= DIVIDE;
          end
        end

        // FORCED POSITIONS: THE PREVIOUS ONES, THEN WHAT IS LEFT OF THE RANK FROM RUN 0 UPWARDS
        FORCE: begin
          force_phase <= !force_phase;
          if (first_turn) begin
            force_index <= '0;
            force_phase <= 1'b0;
            remaining <= rank - prev_rank;
          end else if (!force_phase) begin
            force_room <= RANK_BITS'(part_length[force_index[2]] - part_prev[force_index[2]]);
          end else begin
            logic [RANK_BITS-1:0] add;
            add = (force_room < remaining) ? force_room : remaining;
            force_write <= 1'b1;
            force_run <= force_index;
            force_value <= part_prev[force_index[2]] + LENGTH_BITS'(add);
            remaining <= remaining - add;
            force_index <= force_index + RUN_BITS'(1);
            if (force_index == RUN_BITS'(FAN_IN - 1)) begin
              state <= EMIT;
            end
          end
        end

        // RESULT
        EMIT: begin
          if (boundary_valid && boundary_ready) begin
            commit <= 1'b1;
            prev_rank <= rank;
            prev_straddle <= boundary_straddle;
            prev_error <= boundary_error;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // SCAN AND PROBE REGISTERS
      // A scan compares a candidate in one cycle and loads it into the probe in the next, while the capture
      // register still holds it.
      take <= '0;
      if (state == SCAN) begin
        if (scan_index == 5'd0) begin
          cut_valid <= 1'b1;
          cut_straddle <= 1'b0;
          if (search_step == STEP_BELOW) begin
            cut_missing <= 1'b0;
          end
        end
        if (search_step == STEP_BELOW && scan_index < 5'(2 * FAN_IN) && !scan_index[0]) begin
          if (part_lo[scan_index[3]] > part_prev[scan_index[3]] && below_missing[built_run(scan_index[3:1])]) begin
            cut_missing <= 1'b1;
          end
        end
        for (int h = 0; h < 2; h++) begin
          if (compare_valid[h]) begin
            if (search_step == STEP_ABOVE) begin
              if (operand_fence[h] ? key_less[h] : order_less[h]) begin
                cut_valid <= 1'b0;
              end
              if (key_equal[h]) begin
                cut_straddle <= 1'b1;
              end
            end else begin
              take[h] <= !scan_found || (search_step == STEP_LAST_LOW) == order_less[h];
              take_run <= operand_run[h];
              take_position <= pipe_position[h][1];
            end
          end
          if (take[h]) begin
            probe_key <= read_order[h][ORDER_BITS-1:SEQ_BITS];
            probe_sequence <= read_order[h][SEQ_BITS-1:0];
            probe_run <= take_run;
            probe_position <= take_position;
            scan_found <= 1'b1;
          end
        end
      end else if (fence_probe_load) begin
        probe_key <= fence_read_key[fence_probe_half];
      end else if (state == READ_CAPTURE) begin
        probe_key <= read_order[probe_run[2]][ORDER_BITS-1:SEQ_BITS];
        probe_sequence <= read_order[probe_run[2]][SEQ_BITS-1:0];
        scan_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_turn <= 1'b1;
    end else begin
      first_turn <= state != FORCE;
    end
  end

  // BOUNDARY RESULT
  assign commit_value = lo;
  assign boundary_valid = state == EMIT && !force_write;
  assign boundary_corank = lo;
  assign own_run = probe_run;
  assign own_position = probe_position;

endmodule
