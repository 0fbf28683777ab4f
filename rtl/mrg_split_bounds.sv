// Split position bounds: per-run lower and upper co-rank bounds, probe decisions and the sum constraint.
module mrg_split_bounds
  import mrg_pkg::*;
#(
  parameter int RANK_BITS = 18
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // BOUNDARY SET-UP
  input  logic                          job_start,
  input  logic                          forget,        // clears the previous boundary's positions
  input  logic                          start,
  input  logic [RANK_BITS-1:0]          rank,
  input  logic [RANK_BITS-1:0]          step,          // rank less the previous boundary's rank
  input  logic [FAN_IN*LENGTH_BITS-1:0] length,
  input  logic                          commit,
  input  logic [FAN_IN*LENGTH_BITS-1:0] commit_value,
  input  logic                          force_write,
  input  logic [RUN_BITS-1:0]           force_run,
  input  logic [LENGTH_BITS-1:0]        force_value,

  // COUNT RESULTS, ONE WRITE PORT PER HALF
  input  logic [1:0]                    result_valid,
  input  logic [1:0][1:0]               result_run,
  input  logic [1:0][LENGTH_BITS-1:0]   result_low,
  input  logic [1:0][LENGTH_BITS-1:0]   result_high,

  // DECISION
  input  logic                          decide,
  input  logic                          own_valid,
  input  logic [RUN_BITS-1:0]           own_run,
  input  logic [LENGTH_BITS-1:0]        own_position,
  output logic                          busy,
  output logic                          decided,       // the last decision moved the bounds
  output logic                          crossed,

  output logic [FAN_IN*LENGTH_BITS-1:0] lo,
  output logic [FAN_IN*LENGTH_BITS-1:0] hi,
  output logic [FAN_IN*LENGTH_BITS-1:0] prev,
  output logic [RANK_BITS-1:0]          sum_lo,
  output logic [RANK_BITS-1:0]          sum_hi
);

  typedef enum logic [2:0] {
    IDLE,
    START_APPLY,
    RESULT_SUM,
    RESULT_APPLY,
    BOUND_SUM,
    BOUND_DIFF,
    BOUND_APPLY,
    FINAL_SUM
  } state_t;

  state_t                        state;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] lo_q;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] hi_q;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] prev_q;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] low_q;   // count results
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] high_q;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] commit_run;
  logic [RANK_BITS-1:0]          sum_a;
  logic [RANK_BITS-1:0]          sum_b;
  logic [RANK_BITS:0]            lift;          // rank - sum of upper bounds, signed
  logic [RANK_BITS:0]            drop;          // rank - sum of lower bounds, signed
  logic                          own_valid_q;
  logic [RUN_BITS-1:0]           own_run_q;
  logic [LENGTH_BITS-1:0]        own_position_q;

  assign length_run = length;
  assign commit_run = commit_value;

  // SHARED ADDERS
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] add_a;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] add_b;
  logic [RANK_BITS-1:0]          total_a;
  logic [RANK_BITS-1:0]          total_b;

  assign add_a = (state == RESULT_SUM) ? low_q : lo_q;
  assign add_b = (state == RESULT_SUM) ? high_q : hi_q;

  always_comb begin
    total_a = '0;
    total_b = '0;
    for (int t = 0; t < FAN_IN; t++) begin
      total_a = total_a + RANK_BITS'(add_a[t]);
      total_b = total_b + RANK_BITS'(add_b[t]);
    end
  end

  // START VALUES, SUM CONSTRAINT AND FORCED POSITIONS, ONE RUN OF EACH HALF PER CYCLE
  // The index walks four runs in each half, passing the runs that are not built.
  logic [1:0]                    index;
  logic [1:0]                    write_index;
  logic [1:0]                    half_write;
  logic [1:0][LENGTH_BITS-1:0]   lo_next;
  logic [1:0][LENGTH_BITS-1:0]   hi_next;
  logic                          forcing;

  assign forcing = state == IDLE && force_write && !start && !decide && !commit;
  assign write_index = forcing ? force_run[1:0] : index;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      int t;
      logic [RANK_BITS:0]   raised;
      logic [RANK_BITS:0]   lowered;
      logic [RANK_BITS-1:0] reach;
      t = 4 * h + int'(built_port_run(h, write_index));
      raised = lift + (RANK_BITS + 1)'(hi_q[t]);
      lowered = drop + (RANK_BITS + 1)'(lo_q[t]);
      reach = RANK_BITS'(prev_q[t]) + step;
      half_write[h] = int'(write_index) < port_runs(h)
                      && (state == START_APPLY || state == BOUND_APPLY || (forcing && int'(force_run[2]) == h));
      lo_next[h] = lo_q[t];
      hi_next[h] = hi_q[t];
      if (forcing) begin
        lo_next[h] = force_value;
        hi_next[h] = force_value;
      end else if (state == START_APPLY) begin
        lo_next[h] = prev_q[t];
        hi_next[h] = (reach < RANK_BITS'(length_run[t])) ? reach[LENGTH_BITS-1:0] : length_run[t];
      end else begin
        if (!raised[RANK_BITS] && raised[RANK_BITS-1:0] > RANK_BITS'(lo_q[t])) begin
          lo_next[h] = raised[LENGTH_BITS-1:0];
        end
        if (!lowered[RANK_BITS] && lowered[RANK_BITS-1:0] < RANK_BITS'(hi_q[t])) begin
          hi_next[h] = lowered[LENGTH_BITS-1:0];
        end
      end
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      state <= IDLE;
      index <= '0;
      decided <= 1'b0;
      crossed <= 1'b0;
      prev_q <= '0;
      lo_q <= '0;
      hi_q <= '0;
    end else begin
      case (state)
        IDLE: begin
          index <= '0;
          if (start) begin
            crossed <= 1'b0;
            state <= START_APPLY;
          end else if (decide) begin
            own_valid_q <= own_valid;
            own_run_q <= own_run;
            own_position_q <= own_position;
            state <= RESULT_SUM;
          end else if (forget) begin
            prev_q <= '0;
          end else if (commit) begin
            prev_q <= commit_run;
          end
        end
        RESULT_SUM: begin
          state <= RESULT_APPLY;
        end
        RESULT_APPLY: begin
          if (sum_b <= rank) begin
            lo_q <= low_q;
            decided <= 1'b1;
            state <= BOUND_SUM;
          end else if (sum_a > rank) begin
            hi_q <= high_q;
            if (own_valid_q) begin
              hi_q[own_run_q] <= own_position_q;
            end
            decided <= 1'b1;
            state <= BOUND_SUM;
          end else begin
            decided <= 1'b0;
            state <= FINAL_SUM;
          end
        end
        BOUND_SUM: begin
          state <= BOUND_DIFF;
        end
        BOUND_DIFF: begin
          if (sum_a > rank || sum_b < rank) begin
            crossed <= 1'b1;
            state <= IDLE;
          end else begin
            state <= BOUND_APPLY;
          end
        end
        START_APPLY, BOUND_APPLY: begin
          index <= index + 2'd1;
          if (index == 2'd3) begin
            state <= (state == START_APPLY) ? BOUND_SUM : FINAL_SUM;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      for (int h = 0; h < 2; h++) begin
        if (half_write[h]) begin
          lo_q[4 * h + int'(write_index)] <= lo_next[h];
          hi_q[4 * h + int'(write_index)] <= hi_next[h];
        end
      end
    end
  end

  // SUMS AND DIFFERENCES
  always_ff @(posedge clk) begin
    if (state == RESULT_SUM || state == BOUND_SUM || state == FINAL_SUM) begin
      sum_a <= total_a;
      sum_b <= total_b;
    end
    if (state == BOUND_DIFF) begin
      lift <= {1'b0, rank} - {1'b0, sum_b};
      drop <= {1'b0, rank} - {1'b0, sum_a};
    end
  end

  // COUNT RESULT REGISTERS
  // The write ports are registered first, which takes the searches' result logic off these paths.
  logic [1:0]                    write_valid;
  logic [1:0][1:0]               write_run;
  logic [1:0][LENGTH_BITS-1:0]   write_low;
  logic [1:0][LENGTH_BITS-1:0]   write_high;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_run <= result_run;
    write_low <= result_low;
    write_high <= result_high;
    for (int h = 0; h < 2; h++) begin
      if (write_valid[h]) begin
        low_q[4 * h + int'(write_run[h])] <= write_low[h];
        high_q[4 * h + int'(write_run[h])] <= write_high[h];
      end
    end
  end

  assign busy = (state != IDLE);
  assign lo = lo_q;
  assign hi = hi_q;
  assign prev = prev_q;
  assign sum_lo = sum_a;
  assign sum_hi = sum_b;

endmodule
