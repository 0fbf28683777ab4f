// Split fence search: narrows each run's co-rank bounds by counting fences below probe keys.
module mrg_split_fence_search
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          job_start,
  input  logic                          start,
  output logic                          done,

  input  logic [FAN_IN*LENGTH_BITS-1:0] length,
  input  logic [FAN_IN*LENGTH_BITS-1:0] lo,
  input  logic [FAN_IN*LENGTH_BITS-1:0] hi,

  // BOUNDS
  input  logic                          bounds_busy,
  input  logic                          decided,
  input  logic                          crossed,
  output logic                          decide,
  output logic [1:0]                    result_valid,
  output logic [1:0][1:0]               result_run,
  output logic [1:0][LENGTH_BITS-1:0]   result_low,
  output logic [1:0][LENGTH_BITS-1:0]   result_high,

  // FENCE READS
  output logic [1:0]                    read_valid,
  output logic [1:0][1:0]               read_run,
  output logic [1:0][7:0]               read_address,
  input  logic [1:0][KEY_BITS-1:0]      read_key
);

  typedef enum logic [3:0] {
    IDLE,
    SELECT_PAIRS,
    SELECT_FINAL,
    PROBE_READ,
    PROBE_WAIT,
    PROBE_CAPTURE,
    COUNT,
    DECIDE,
    DECIDE_WAIT,
    CHECK
  } state_t;

  typedef enum logic [1:0] {
    RUN_START,
    RUN_SEARCH,
    RUN_FINAL,
    RUN_DONE
  } run_state_t;

  state_t                             state;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] lo_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] hi_run;
  logic [FAN_IN-1:0]                  settled;
  logic [FAN_IN-1:0]                  open_run;
  logic [FAN_IN-1:0][8:0]             first_block;     // block of the first unknown record
  logic [FAN_IN-1:0][8:0]             last_block;      // block of the last unknown record
  logic [FAN_IN-1:0][8:0]             span;            // blocks from first to last
  logic [FAN_IN-1:0][8:0]             top_fence;
  logic [FAN_IN-1:0]                  eligible;

  assign length_run = length;
  assign lo_run = lo;
  assign hi_run = hi;

  // RUN SPANS
  always_comb begin
    for (int t = 0; t < FAN_IN; t++) begin
      logic [8:0] fences;
      logic [8:0] above;
      open_run[t] = lo_run[t] < hi_run[t];
      first_block[t] = 9'(lo_run[t] >> 6);
      last_block[t] = 9'((hi_run[t] - 15'd1) >> 6);
      span[t] = last_block[t] - first_block[t] + 9'd1;
      fences = 9'((length_run[t] + 15'd63) >> 6);
      above = last_block[t] + 9'd1;
      top_fence[t] = (above < fences - 9'd1) ? above : fences - 9'd1;
      eligible[t] = open_run[t] && !settled[t] && span[t] >= 9'd3;
    end
  end

  // WIDEST RUN
  logic [1:0]                         pair_valid;
  logic [1:0][RUN_BITS-1:0]           pair_run;
  logic [1:0][8:0]                    pair_span;
  logic [RUN_BITS-1:0]                probe_run;
  logic [8:0]                         probe_first;
  logic [8:0]                         probe_last;
  logic [7:0]                         probe_index;

  always_ff @(posedge clk) begin
    if (state == SELECT_PAIRS) begin
      for (int h = 0; h < 2; h++) begin
        logic                 best_valid;
        logic [RUN_BITS-1:0]  best_run;
        logic [8:0]           best_span;
        best_valid = 1'b0;
        best_run = '0;
        best_span = '0;
        for (int i = 0; i < 4; i++) begin
          if (eligible[4 * h + i] && (!best_valid || span[4 * h + i] > best_span)) begin
            best_valid = 1'b1;
            best_run = RUN_BITS'(4 * h + i);
            best_span = span[4 * h + i];
          end
        end
        pair_valid[h] <= best_valid;
        pair_run[h] <= best_run;
        pair_span[h] <= best_span;
      end
    end
    if (state == SELECT_FINAL) begin
      logic [RUN_BITS-1:0] run;
      run = (pair_valid[1] && (!pair_valid[0] || pair_span[1] > pair_span[0])) ? pair_run[1] : pair_run[0];
      probe_run <= run;
      probe_first <= first_block[run];
      probe_last <= last_block[run];
      probe_index <= 8'(first_block[run] + ((span[run] + 9'd1) >> 1));
    end
  end

  // PROBE KEY
  logic [KEY_BITS-1:0]                probe_key;

  always_ff @(posedge clk) begin
    if (state == PROBE_CAPTURE) begin
      probe_key <= read_key[probe_run[2]];
    end
  end

  // COUNTING, FOUR RUNS PER HALF IN TURN
  logic [1:0]                         slot;
  logic [1:0][1:0]                    pipe_valid;      // read issued one and two cycles ago
  logic [1:0][1:0][1:0]               pipe_run;
  logic [1:0]                         below;           // fence key below the probe key
  logic [FAN_IN-1:0]                  run_done;
  logic [FAN_IN-1:0]                  run_read;
  logic [FAN_IN-1:0][7:0]             run_address;
  logic [FAN_IN-1:0]                  run_result;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] run_low;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] run_high;

  for (genvar h = 0; h < 2; h++) begin : g_compare
    assign below[h] = read_key[h] < probe_key;
  end

  for (genvar t = 0; t < FAN_IN; t++) begin : g_count
    localparam int HALF = t / 4;
    localparam int INDEX = t % 4;
    run_state_t run_state;
    logic [7:0] base;
    logic [6:0] low_step;
    logic [6:0] high_step;
    logic [8:0] fences_below;
    logic [6:0] middle;
    logic       turn;
    logic       compare_here;
    logic [LENGTH_BITS-1:0] count_low;
    logic [LENGTH_BITS-1:0] count_high;

    assign turn = (state == COUNT) && slot == 2'(INDEX);
    assign compare_here = pipe_valid[HALF][1] && pipe_run[HALF][1] == 2'(INDEX);
    assign middle = 7'((8'(low_step) + 8'(high_step)) >> 1);

    // Fences below the probe key give between 64(f-1)+1 and 64f records below it.
    assign count_low = (fences_below == 9'd0) ? '0 : {fences_below[8:0] - 9'd1, 6'd1};
    assign count_high = ({fences_below, 6'd0} < length_run[t]) ? {fences_below, 6'd0} : length_run[t];

    always_ff @(posedge clk) begin
      if (!reset_n || job_start || state == PROBE_CAPTURE) begin
        run_state <= RUN_START;
      end else if (turn) begin
        case (run_state)
          RUN_START: begin
            base <= first_block[t][7:0];
            low_step <= '0;
            high_step <= 7'(top_fence[t] - first_block[t] + 9'd1);
            run_state <= open_run[t] ? RUN_SEARCH : RUN_DONE;
          end
          RUN_SEARCH: begin
            if (low_step == high_step) begin
              fences_below <= 9'(base) + 9'(low_step);
              run_state <= RUN_FINAL;
            end
          end
          RUN_FINAL: begin
            run_state <= RUN_DONE;
          end
          default: begin
          end
        endcase
      end else if (compare_here) begin
        if (below[HALF]) begin
          low_step <= middle + 7'd1;
        end else begin
          high_step <= middle;
        end
      end
    end

    assign run_done[t] = run_state == RUN_DONE;
    assign run_read[t] = turn && run_state == RUN_SEARCH && low_step != high_step;
    assign run_address[t] = base + 8'(middle);
    assign run_result[t] = turn && ((run_state == RUN_START && !open_run[t]) || run_state == RUN_FINAL);

    always_comb begin
      if (run_state == RUN_START) begin
        run_low[t] = lo_run[t];
        run_high[t] = lo_run[t];
      end else begin
        run_low[t] = (count_low < lo_run[t]) ? lo_run[t] : (count_low > hi_run[t]) ? hi_run[t] : count_low;
        run_high[t] = (count_high < lo_run[t]) ? lo_run[t] : (count_high > hi_run[t]) ? hi_run[t] : count_high;
      end
    end
  end

  // HALF PORTS
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int t;
      t = 4 * h + int'(slot);
      read_valid[h] = run_read[t];
      read_run[h] = slot;
      read_address[h] = run_address[t];
      result_valid[h] = run_result[t];
      result_run[h] = slot;
      result_low[h] = run_low[t];
      result_high[h] = run_high[t];
      if (state == PROBE_READ) begin
        read_valid[h] = probe_run[2] == 1'(h);
        read_run[h] = probe_run[1:0];
        read_address[h] = probe_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      pipe_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pipe_valid[h] <= {pipe_valid[h][0], state == COUNT && read_valid[h]};
        pipe_run[h] <= {pipe_run[h][0], read_run[h]};
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      state <= IDLE;
      settled <= '0;
      slot <= '0;
      decide <= 1'b0;
      done <= 1'b0;
    end else begin
      decide <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            settled <= '0;
            state <= SELECT_PAIRS;
          end
        end
        SELECT_PAIRS: begin
          state <= SELECT_FINAL;
        end
        SELECT_FINAL: begin
          if (pair_valid == 2'b00) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= PROBE_READ;
          end
        end
        PROBE_READ: begin
          state <= PROBE_WAIT;
        end
        PROBE_WAIT: begin
          state <= PROBE_CAPTURE;
        end
        PROBE_CAPTURE: begin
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
            state <= CHECK;
          end
        end
        default: begin
          if (crossed) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            if (!decided || (open_run[probe_run] && first_block[probe_run] == probe_first
                             && last_block[probe_run] == probe_last)) begin
              settled[probe_run] <= 1'b1;
            end
            state <= SELECT_PAIRS;
          end
        end
      endcase
    end
  end

endmodule
