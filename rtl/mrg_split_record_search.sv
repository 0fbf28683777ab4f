// Split record search: repeats block loads and probes of loaded records until every co-rank is exact.
module mrg_split_record_search
  import mrg_pkg::*;
#(
  parameter int RANK_BITS = 18
) (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          job_start,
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

  // FENCE READS
  output logic [1:0]                    fence_read_valid,
  output logic [1:0][1:0]               fence_read_run,
  output logic [1:0][7:0]               fence_read_address,
  input  logic [1:0][KEY_BITS-1:0]      fence_read_key,

  // BRACKETING BLOCKS
  output logic [FAN_IN-1:0]             load,
  output logic [FAN_IN*8-1:0]           load_block,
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

  localparam int PASS_LIMIT = 90;       // 8 runs x 11 range cuts, the exact pass and one for key blocks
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

  typedef enum logic [1:0] {
    RESULT_SEARCHED,
    RESULT_COPY,
    RESULT_LENGTHS
  } result_t;

  typedef enum logic [2:0] {
    RUN_START,
    RUN_SEARCH,
    RUN_EDGE_READ,
    RUN_EDGE_WAIT,
    RUN_DONE
  } run_state_t;

  state_t                             state;
  step_t                              search_step;
  result_t                            result_kind;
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

  // LOADED PARTS OF THE WINDOWS
  logic [FAN_IN-1:0]                  exact_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] part_start;      // first record of the loaded block
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] part_end;        // end of the loaded block
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] part_first;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] part_last;
  logic [FAN_IN-1:0]                  part_open;
  logic [FAN_IN-1:0]                  above_missing;
  logic [FAN_IN-1:0]                  below_missing;
  logic                               all_exact;

  always_comb begin
    for (int t = 0; t < FAN_IN; t++) begin
      logic [LENGTH_BITS-1:0] reach;
      logic [LENGTH_BITS-1:0] c;
      c = lo_run[t];
      exact_run[t] = lo_run[t] == hi_run[t];
      part_start[t] = {1'b0, block_run[t], 6'd0};
      reach = part_start[t] + LENGTH_BITS'(BLOCK_RECORDS);
      part_end[t] = (reach < length_run[t]) ? reach : length_run[t];
      part_first[t] = (lo_run[t] > part_start[t]) ? lo_run[t] : part_start[t];
      part_last[t] = (hi_run[t] < part_end[t]) ? hi_run[t] : part_end[t];
      part_open[t] = !exact_run[t] && block_valid[t] && part_first[t] < part_last[t];
      above_missing[t] = c < length_run[t] && c[5:0] != 6'd0
                         && !(block_valid[t] && block_run[t] == c[13:6]);
      below_missing[t] = c > prev_run[t]
                         && !(block_valid[t] && {1'b0, block_run[t]} == 9'((c - 15'd1) >> 6));
    end
  end

  assign all_exact = &exact_run;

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
  logic [1:0][1:0]                    issue_run;
  logic [1:0][1:0]                    pipe_valid;
  logic [1:0][1:0]                    pipe_fence;
  logic [1:0][1:0][1:0]               pipe_run;
  logic [1:0]                         compare_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      pipe_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pipe_valid[h] <= {pipe_valid[h][0], read_issue[h]};
        pipe_fence[h] <= {pipe_fence[h][0], read_fence[h]};
        pipe_run[h] <= {pipe_run[h][0], issue_run[h]};
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      compare_valid[h] = pipe_valid[h][1];
      operand_fence[h] = pipe_fence[h][1];
      operand_run[h] = {1'(h), pipe_run[h][1]};
    end
  end

  // SCANS
  logic [3:0]                         scan_index;
  logic                               scan_found;
  logic                               cut_valid;
  logic                               cut_straddle;
  logic                               cut_missing;
  logic [FAN_IN-1:0]                  scan_candidate;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] scan_position;
  logic [FAN_IN-1:0]                  scan_fence;

  always_comb begin
    for (int t = 0; t < FAN_IN; t++) begin
      logic [LENGTH_BITS-1:0] c;
      c = lo_run[t];
      scan_fence[t] = 1'b0;
      case (search_step)
        STEP_FIRST_HIGH: begin
          scan_candidate[t] = part_open[t];
          scan_position[t] = part_first[t];
        end
        STEP_BELOW: begin
          scan_candidate[t] = c > prev_run[t] && !below_missing[t];
          scan_position[t] = c - 15'd1;
        end
        STEP_ABOVE: begin
          scan_candidate[t] = c < length_run[t];
          scan_position[t] = c;
          scan_fence[t] = c[5:0] == 6'd0;
        end
        default: begin
          scan_candidate[t] = part_open[t];
          scan_position[t] = part_last[t] - 15'd1;
        end
      endcase
    end
  end

  // COUNTING, FOUR RUNS PER HALF IN TURN
  logic [1:0]                         slot;
  logic [FAN_IN-1:0]                  run_done;
  logic [FAN_IN-1:0]                  run_read;
  logic [FAN_IN-1:0]                  run_read_fence;
  logic [FAN_IN-1:0][7:0]             run_address;
  logic [FAN_IN-1:0]                  run_result;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] run_low;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] run_high;

  for (genvar t = 0; t < FAN_IN; t++) begin : g_count
    localparam int HALF = t / 4;
    localparam int INDEX = t % 4;
    run_state_t             run_state;
    logic [LENGTH_BITS-1:0] first;
    logic [LENGTH_BITS-1:0] last;
    logic [LENGTH_BITS-1:0] edge_end;
    logic [6:0]             size;
    logic [6:0]             low_step;
    logic [6:0]             high_step;
    logic [6:0]             middle;
    logic                   last_is_hi;
    logic                   last_is_edge;
    logic                   edge_fence;        // the edge is the next block's fence, else the block's first record
    logic                   edge_below;
    logic                   turn;
    logic                   compare_here;
    logic                   own;

    assign turn = (state == COUNT) && slot == 2'(INDEX);
    assign compare_here = compare_valid[HALF] && pipe_run[HALF][1] == 2'(INDEX);
    assign middle = 7'((8'(low_step) + 8'(high_step)) >> 1);
    assign own = probe_run == RUN_BITS'(t);

    always_ff @(posedge clk) begin
      if (!reset_n || job_start || state == READ_CAPTURE || (state == SCAN && scan_index == 4'd0)) begin
        run_state <= RUN_START;
      end else if (turn) begin
        case (run_state)
          RUN_START: begin
            first <= part_first[t];
            last <= part_last[t];
            edge_end <= part_end[t];
            size <= 7'(part_last[t] - part_first[t]);
            low_step <= '0;
            high_step <= 7'(part_last[t] - part_first[t]);
            last_is_hi <= part_last[t] == hi_run[t];
            last_is_edge <= part_last[t] == part_end[t] && part_end[t] < length_run[t];
            if (own || exact_run[t]) begin
              run_state <= RUN_DONE;
            end else if (part_open[t]) begin
              run_state <= RUN_SEARCH;
            end else if (lo_run[t] >= part_end[t]) begin
              edge_fence <= 1'b1;
              run_state <= (lo_run[t] == part_end[t]) ? RUN_EDGE_READ : RUN_DONE;
            end else begin
              edge_fence <= 1'b0;
              run_state <= RUN_EDGE_READ;
            end
          end
          RUN_SEARCH: begin
            if (low_step == high_step) begin
              if (low_step == size && !last_is_hi && last_is_edge) begin
                edge_fence <= 1'b1;
                run_state <= RUN_EDGE_READ;
              end else begin
                run_state <= RUN_DONE;
              end
            end
          end
          RUN_EDGE_READ: begin
            run_state <= RUN_EDGE_WAIT;
          end
          RUN_EDGE_WAIT: begin
            run_state <= RUN_DONE;
          end
          default: begin
          end
        endcase
      end else if (compare_here) begin
        if (run_state == RUN_SEARCH) begin
          if (order_less[HALF]) begin
            low_step <= middle + 7'd1;
          end else begin
            high_step <= middle;
          end
        end else begin
          // A fence above the probe key, or a first record below the probe.
          edge_below <= edge_fence ? !(key_less[HALF] || key_equal[HALF]) : order_less[HALF];
        end
      end
    end

    assign run_done[t] = run_state == RUN_DONE;
    assign run_read[t] = turn && ((run_state == RUN_SEARCH && low_step != high_step) || run_state == RUN_EDGE_READ);
    assign run_read_fence[t] = run_state == RUN_EDGE_READ && edge_fence;
    assign run_address[t] = (run_state == RUN_EDGE_READ) ? (edge_fence ? edge_end[13:6] : 8'd0)
                                                         : {2'b00, first[5:0] + 6'(middle)};

    // Result of this run's count, clamped to its bounds, written at the turn that finishes it.
    always_comb begin
      run_result[t] = 1'b0;
      run_low[t] = lo_run[t];
      run_high[t] = hi_run[t];
      if (turn) begin
        case (run_state)
          RUN_START: begin
            if (own) begin
              run_result[t] = 1'b1;
              run_low[t] = probe_position + 15'd1;
              run_high[t] = probe_position + 15'd1;
            end else if (exact_run[t]) begin
              run_result[t] = 1'b1;
              run_high[t] = lo_run[t];
            end else if (!part_open[t] && lo_run[t] > part_end[t]) begin
              run_result[t] = 1'b1;
            end
          end
          RUN_SEARCH: begin
            if (low_step == high_step) begin
              if (low_step != 7'd0 && low_step != size) begin
                run_result[t] = 1'b1;
                run_low[t] = first + 15'(low_step);
                run_high[t] = first + 15'(low_step);
              end else if (low_step == 7'd0) begin
                run_result[t] = 1'b1;
                run_high[t] = first;
              end else if (last_is_hi) begin
                run_result[t] = 1'b1;
                run_low[t] = hi_run[t];
              end else if (!last_is_edge) begin
                run_result[t] = 1'b1;
                run_low[t] = last;
              end
            end
          end
          RUN_EDGE_WAIT: begin
            run_result[t] = 1'b1;
            if (edge_fence) begin
              run_low[t] = edge_end;
              run_high[t] = edge_below ? edge_end : hi_run[t];
            end else if (edge_below) begin
              run_low[t] = hi_run[t];
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // HALF PORTS
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int t;
      t = 4 * h + int'(slot);
      read_issue[h] = run_read[t];
      read_fence[h] = run_read_fence[t];
      issue_run[h] = slot;
      count_valid[h] = run_result[t];
      count_run[h] = slot;
      count_low[h] = run_low[t];
      count_high[h] = run_high[t];
      if (state == SCAN) begin
        t = int'(scan_index[2:0]);
        read_issue[h] = scan_index < 4'd8 && t / 4 == h && scan_candidate[t];
        read_fence[h] = scan_fence[t];
        issue_run[h] = 2'(t % 4);
      end else if (state == READ) begin
        read_issue[h] = int'(probe_run[2]) == h;
        read_fence[h] = 1'b0;
        issue_run[h] = probe_run[1:0];
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int t;
      t = 4 * h + int'(slot);
      read_valid[h] = read_issue[h] && !read_fence[h];
      read_run[h] = issue_run[h];
      read_address[h] = run_address[t][5:0];
      fence_read_valid[h] = read_issue[h] && read_fence[h];
      fence_read_run[h] = issue_run[h];
      fence_read_address[h] = run_address[t];
      if (state == SCAN) begin
        t = int'(scan_index[2:0]);
        read_address[h] = scan_position[t][5:0];
        fence_read_address[h] = scan_position[t][13:6];
      end else if (state == READ) begin
        read_address[h] = probe_position[5:0];
      end
    end
  end

  // BLOCK CHOICE
  logic [6:0]                         fraction;
  logic [RANK_BITS:0]                 remainder;
  logic [2:0]                         divide_count;
  logic [3:0]                         choose_index;
  logic [19:0]                        product;
  logic [RUN_BITS-1:0]                product_run;
  logic                               product_valid;
  logic [LENGTH_BITS-1:0]             estimate;
  logic [RUN_BITS-1:0]                estimate_run;
  logic                               estimate_valid;
  logic [FAN_IN-1:0][7:0]             chosen;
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

  always_ff @(posedge clk) begin
    logic [12:0] spread;
    spread = 13'(hi_run[choose_index[2:0]] - lo_run[choose_index[2:0]]);
    product <= 20'(spread) * 20'(fraction);
    product_run <= choose_index[2:0];
    product_valid <= state == CHOOSE && choose_index < 4'd8;
    estimate <= lo_run[product_run] + 15'(product >> FRACTION_BITS);
    estimate_run <= product_run;
    estimate_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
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
      t = int'(estimate_run);
      first_block = 9'(lo_run[t] >> 6);
      last_block = 9'((hi_run[t] - 15'd1) >> 6);
      blocks = last_block - first_block + 9'd1;
      floor_block = first_block + (blocks >> 2);
      ceiling_block = last_block - (blocks >> 2);
      guess = (estimate == '0) ? 9'd0 : 9'((estimate - 15'd1) >> 6);
      if (!exact_run[t]) begin
        pick = (guess < floor_block) ? floor_block[7:0] : (guess > ceiling_block) ? ceiling_block[7:0] : guess[7:0];
        need = 1'b1;
      end else begin
        pick = 8'((lo_run[t] - 15'd1) >> 6);
        need = above_missing[t] || (below_missing[t] && (open_pass || below_needed));
      end
      chosen[t] <= pick;
      load_mask[t] <= need && length_run[t] != '0 && !(block_valid[t] && block_run[t] == pick);
    end
  end

  assign load = (state == LOAD) ? load_mask : '0;
  assign load_block = chosen;

  // CONTROL
  logic [FAN_IN-1:0]                  stuck;
  logic                               extremes_done;
  logic                               high_changed;
  logic                               first_turn;
  logic [FAN_IN-1:0]                  pending;
  logic [RUN_BITS-1:0]                force_index;
  logic [RANK_BITS-1:0]               remaining;
  logic [FAN_IN-1:0]                  middle_eligible;
  logic [RUN_BITS-1:0]                middle_run;

  assign middle_eligible = part_open & ~stuck;

  always_comb begin
    middle_run = '0;
    for (int t = FAN_IN - 1; t >= 0; t--) begin
      if (middle_eligible[t]) begin
        middle_run = RUN_BITS'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      state <= IDLE;
      search_step <= STEP_LAST;
      result_kind <= RESULT_SEARCHED;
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
    end else begin
      bounds_start <= 1'b0;
      fence_start <= 1'b0;
      decide <= 1'b0;
      commit <= 1'b0;
      force_write <= 1'b0;
      case (state)
        IDLE: begin
          if (rank_valid && fences_loaded) begin
            state <= BEGIN;
          end
        end

        // SET-UP
        BEGIN: begin
          step <= rank - prev_rank;
          passes <= '0;
          below_needed <= 1'b0;
          if (rank == prev_rank) begin
            result_kind <= RESULT_COPY;
            boundary_straddle <= prev_straddle;
            boundary_error <= prev_error;
            state <= EMIT;
          end else if (rank == total) begin
            result_kind <= RESULT_LENGTHS;
            boundary_straddle <= 1'b0;
            boundary_error <= 1'b0;
            state <= EMIT;
          end else begin
            result_kind <= RESULT_SEARCHED;
            bounds_start <= 1'b1;
            state <= INIT_WAIT;
          end
        end
        INIT_WAIT: begin
          if (!bounds_busy && !bounds_start) begin
            if (crossed) begin
              state <= FORCE;
            end else begin
              fence_start <= 1'b1;
              state <= FENCE_WAIT;
            end
          end
        end
        FENCE_WAIT: begin
          if (fence_done) begin
            state <= crossed ? FORCE : LOOP;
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
          if (choose_index == 4'd10) begin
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
            probe_position <= (part_first[middle_run] + part_last[middle_run] - 15'd1) >> 1;
            state <= READ;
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
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd9) begin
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
            state <= FORCE;
          end else if (cut_straddle || !cut_missing) begin
            boundary_straddle <= cut_straddle;
            boundary_error <= 1'b0;
            state <= EMIT;
          end else if (passes == 7'(PASS_LIMIT)) begin
            state <= FORCE;
          end else begin
            below_needed <= 1'b1;
            passes <= passes + 7'd1;
            open_pass <= 1'b0;
            state <= DIVIDE;
          end
        end

        // ERROR EXIT
        FORCE: begin
          if (first_turn) begin
            force_index <= '0;
            remaining <= rank - prev_rank;
          end else begin
            logic [RANK_BITS-1:0] room;
            logic [RANK_BITS-1:0] add;
            room = RANK_BITS'(length_run[force_index] - prev_run[force_index]);
            add = (room < remaining) ? room : remaining;
            force_write <= 1'b1;
            force_run <= force_index;
            force_value <= prev_run[force_index] + LENGTH_BITS'(add);
            remaining <= remaining - add;
            force_index <= force_index + RUN_BITS'(1);
            if (force_index == RUN_BITS'(FAN_IN - 1)) begin
              boundary_straddle <= 1'b0;
              boundary_error <= 1'b1;
              state <= EMIT;
            end
          end
        end

        // RESULT
        EMIT: begin
          if (boundary_valid && boundary_ready) begin
            if (result_kind != RESULT_COPY) begin
              commit <= 1'b1;
            end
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
      if (state == SCAN) begin
        if (scan_index == 4'd0) begin
          cut_valid <= 1'b1;
          cut_straddle <= 1'b0;
          if (search_step == STEP_BELOW) begin
            cut_missing <= 1'b0;
          end
        end
        if (search_step == STEP_BELOW && scan_index < 4'd8) begin
          if (lo_run[scan_index[2:0]] > prev_run[scan_index[2:0]] && below_missing[scan_index[2:0]]) begin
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
            end else if (!scan_found || (search_step == STEP_LAST_LOW) == order_less[h]) begin
              probe_key <= read_order[h][ORDER_BITS-1:SEQ_BITS];
              probe_sequence <= read_order[h][SEQ_BITS-1:0];
              probe_run <= operand_run[h];
              probe_position <= scan_position[operand_run[h]];
              scan_found <= 1'b1;
            end
          end
        end
      end else if (state == READ_CAPTURE) begin
        probe_key <= read_order[probe_run[2]][ORDER_BITS-1:SEQ_BITS];
        probe_sequence <= read_order[probe_run[2]][SEQ_BITS-1:0];
        scan_found <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_turn <= state != FORCE;
  end

  // BOUNDARY RESULT
  always_comb begin
    case (result_kind)
      RESULT_COPY: commit_value = prev;
      RESULT_LENGTHS: commit_value = length;
      default: commit_value = lo;
    endcase
  end

  assign boundary_valid = state == EMIT && !force_write;
  assign boundary_corank = commit_value;
  assign own_run = probe_run;
  assign own_position = probe_position;

endmodule
