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

  // FENCE READS, COMPARED IN THE RECORD SEARCH'S COMPARATORS
  output logic [1:0]                    read_valid,
  output logic [1:0][1:0]               read_run,
  output logic [1:0][7:0]               read_address,
  output logic                          probe_load,      // the record search takes the probe key
  output logic                          probe_half,
  output logic                          compare,         // the comparators look at fence keys
  input  logic [1:0]                    key_below        // fence key below the probe key
);

  typedef enum logic [3:0] {
    IDLE,
    SELECT,
    PROBE_READ,
    PROBE_WAIT,
    PROBE_CAPTURE,
    COUNT,
    DECIDE,
    DECIDE_WAIT,
    CHECK
  } state_t;

  typedef enum logic [2:0] {
    RUN_START,
    RUN_SIZE,
    RUN_SEARCH,
    RUN_RESULT,
    RUN_DONE
  } run_state_t;

  state_t                             state;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] lo_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] hi_run;
  logic [FAN_IN-1:0]                  settled;
  logic [RUN_BITS-1:0]                select_run;
  logic                               best_valid;
  logic [8:0]                         best_blocks;
  logic [RUN_BITS-1:0]                probe_run;
  logic [8:0]                         probe_first;
  logic [8:0]                         probe_last;
  logic [7:0]                         probe_index;

  assign length_run = length;
  assign lo_run = lo;
  assign hi_run = hi;

  // SPAN OF ONE RUN
  logic [RUN_BITS-1:0]                span_run;
  logic                               span_open;
  logic [8:0]                         span_first;      // block of the first unknown record
  logic [8:0]                         span_last;       // block of the last unknown record
  logic [8:0]                         span_blocks;

  assign span_run = built_run((state == SELECT) ? select_run : probe_run);
  assign span_open = lo_run[span_run] < hi_run[span_run];
  assign span_first = 9'(lo_run[span_run] >> 6);
  assign span_last = 9'((hi_run[span_run] - 15'd1) >> 6);
  assign span_blocks = span_last - span_first + 9'd1;

  // WIDEST RUN, ONE RUN PER CYCLE

  always_ff @(posedge clk) begin
    if (!reset_n || state != SELECT) begin
      best_valid <= 1'b0;
      select_run <= '0;
    end else begin
      select_run <= select_run + RUN_BITS'(1);
      if (span_open && !settled[built_run(select_run)] && span_blocks >= 9'd3 && (!best_valid || span_blocks > best_blocks)) begin
        best_valid <= 1'b1;
        best_blocks <= span_blocks;
        probe_run <= select_run;
        probe_first <= span_first;
        probe_last <= span_last;
        probe_index <= 8'(span_first + ((span_blocks + 9'd1) >> 1));
      end
    end
  end

  // PROBE KEY
  assign probe_load = state == PROBE_CAPTURE;
  assign probe_half = probe_run[2];
  assign compare = state == COUNT;

  // PER-RUN SEARCH STATE
  run_state_t [FAN_IN-1:0]            run_state;
  logic [FAN_IN-1:0][8:0]             base;            // first fence searched, then fences below the key
  logic [FAN_IN-1:0][6:0]             low_step;
  logic [FAN_IN-1:0][6:0]             high_step;
  logic [FAN_IN-1:0][8:0]             top;             // last fence searched
  logic [1:0]                         slot;
  logic [1:0][1:0]                    pipe_valid;      // read issued one and two cycles ago
  logic [1:0][1:0][1:0]               pipe_run;
  logic [1:0][1:0][6:0]               pipe_middle;
  logic [FAN_IN-1:0]                  run_done;

  for (genvar t = 0; t < FAN_IN; t++) begin : g_done
    assign run_done[t] = run_state[t] == RUN_DONE;
  end

  // COUNTING, ONE RUN OF EACH HALF PER CYCLE
  // The slot walks four runs in each half, and in the upper half it passes
  // the places of runs that are not built.
  logic [1:0]                         slot_run;
  logic [1:0]                         turn_read;
  logic [1:0][6:0]                    turn_middle;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int                     t;
      logic [LENGTH_BITS-1:0] count_low;
      logic [LENGTH_BITS-1:0] count_high;
      logic [8:0]             below;
      t = 4 * h + int'(built_port_run(h, slot));
      slot_run[h] = int'(slot) < port_runs(h);
      below = base[t];
      turn_middle[h] = 7'((8'(low_step[t]) + 8'(high_step[t])) >> 1);
      turn_read[h] = state == COUNT && slot_run[h] && run_state[t] == RUN_SEARCH && low_step[t] != high_step[t];

      // Fences below the probe key give between 64(f-1)+1 and 64f records below it.
      count_low = (below == 9'd0) ? '0 : {below - 9'd1, 6'd1};
      count_high = ({below, 6'd0} < length_run[t]) ? {below, 6'd0} : length_run[t];
      result_valid[h] = state == COUNT && slot_run[h] && (run_state[t] == RUN_RESULT
                                           || (run_state[t] == RUN_START && lo_run[t] == hi_run[t]));
      result_run[h] = slot;
      result_low[h] = lo_run[t];
      result_high[h] = lo_run[t];
      if (run_state[t] == RUN_RESULT) begin
        result_low[h] = (count_low < lo_run[t]) ? lo_run[t] : (count_low > hi_run[t]) ? hi_run[t] : count_low;
        result_high[h] = (count_high < lo_run[t]) ? lo_run[t] : (count_high > hi_run[t]) ? hi_run[t] : count_high;
      end

      read_valid[h] = turn_read[h];
      read_run[h] = slot;
      read_address[h] = 8'(base[t] + 9'(turn_middle[h]));
      if (state == PROBE_READ) begin
        read_valid[h] = probe_run[2] == 1'(h);
        read_run[h] = probe_run[1:0];
        read_address[h] = probe_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start || state == PROBE_CAPTURE) begin
      for (int t = 0; t < FAN_IN; t++) begin
        run_state[t] <= RUN_START;
      end
    end else if (state == COUNT) begin
      for (int h = 0; h < 2; h++) begin
        int         t;
        logic [8:0] last;
        logic [8:0] final_fence;
        t = 4 * h + int'(built_port_run(h, slot));
        last = 9'((hi_run[t] - 15'd1) >> 6);
        final_fence = 9'((length_run[t] - 15'd1) >> 6);
        case (slot_run[h] ? run_state[t] : RUN_DONE)
          RUN_START: begin
            base[t] <= 9'(lo_run[t] >> 6);
            top[t] <= (last < final_fence) ? last + 9'd1 : final_fence;
            low_step[t] <= '0;
            run_state[t] <= (lo_run[t] < hi_run[t]) ? RUN_SIZE : RUN_DONE;
          end
          RUN_SIZE: begin
            high_step[t] <= 7'(top[t] - base[t] + 9'd1);
            run_state[t] <= RUN_SEARCH;
          end
          RUN_SEARCH: begin
            if (low_step[t] == high_step[t]) begin
              base[t] <= base[t] + 9'(low_step[t]);
              run_state[t] <= RUN_RESULT;
            end
          end
          RUN_RESULT: begin
            run_state[t] <= RUN_DONE;
          end
          default: begin
          end
        endcase
      end
    end
    for (int h = 0; h < 2; h++) begin
      int t;
      t = 4 * h + int'(built_port_run(h, pipe_run[h][1]));
      if (pipe_valid[h][1]) begin
        if (key_below[h]) begin
          low_step[t] <= pipe_middle[h][1] + 7'd1;
        end else begin
          high_step[t] <= pipe_middle[h][1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      pipe_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        pipe_valid[h] <= {pipe_valid[h][0], turn_read[h]};
        pipe_run[h] <= {pipe_run[h][0], slot};
        pipe_middle[h] <= {pipe_middle[h][0], turn_middle[h]};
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
            state <= SELECT;
          end
        end
        SELECT: begin
          if (select_run == RUN_BITS'(FAN_IN - 1)) begin
            if (best_valid || (span_open && !settled[built_run(select_run)] && span_blocks >= 9'd3)) begin
              state <= PROBE_READ;
            end else begin
              done <= 1'b1;
              state <= IDLE;
            end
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
            if (!decided || (span_open && span_first == probe_first && span_last == probe_last)) begin
              settled[probe_run] <= 1'b1;
            end
            state <= SELECT;
          end
        end
      endcase
    end
  end

endmodule
