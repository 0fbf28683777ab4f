// Split boundary output: ranks of the requested boundaries, the boundary register and bracketing block requests.
module mrg_split_output
  import mrg_pkg::*;
#(
  parameter int RANK_BITS = 18
) (
  input  logic                          clk,
  input  logic                          reset_n,

  input  logic                          job_start,
  input  logic [FAN_IN*LENGTH_BITS-1:0] length,
  input  logic                          request_valid,
  input  logic [4:0]                    request_index,  // round and lane of the boundary
  output logic                          forget,         // the search starts again from the first boundary

  // BOUNDARY RANKS
  output logic [RANK_BITS-1:0]          total,
  output logic                          rank_valid,
  output logic [RANK_BITS-1:0]          rank,

  // RESULTS FROM THE RECORD SEARCH
  input  logic                          boundary_valid,
  output logic                          boundary_ready,
  input  logic [FAN_IN*LENGTH_BITS-1:0] boundary_corank,
  input  logic                          boundary_straddle,
  input  logic                          boundary_error,

  // BLOCK LOADS FROM THE RECORD SEARCH, BLOCK NUMBERS FROM THE BRACKET STORE
  input  logic [FAN_IN-1:0]             load,
  input  logic [FAN_IN*8-1:0]           block,

  // PORTS
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [RUN_BITS-1:0]           fetch_run,
  output logic [7:0]                    fetch_block,
  output logic                          bound_valid,
  input  logic                          bound_ready,
  output logic [FAN_IN*16-1:0]          bound_corank,
  output logic                          bound_straddle,
  output logic                          bound_error
);

  localparam int ROUND_BITS = $clog2(ROUND_RECORDS);

  typedef enum logic [1:0] {
    WAIT_TOTAL,
    IDLE,
    WAIT_RANK,
    READY
  } state_t;

  state_t                             state;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] length_run;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0] corank_run;
  logic [FAN_IN-1:0][7:0]             block_run;
  logic [3:0]                         last_round;
  logic [3:0]                         round;
  logic [1:0]                         lane;          // boundary k - 1 within the round
  logic [RANK_BITS-1:0]               share;         // records of the current round
  logic [1:0]                         settle;
  logic                               held;          // a request waits for the search
  logic [4:0]                         held_index;
  logic [4:0]                         target;
  logic                               last_valid;
  logic [4:0]                         last_index;

  assign length_run = length;
  assign corank_run = boundary_corank;
  assign block_run = block;

  // JOB SIZE
  always_ff @(posedge clk) begin
    logic [RANK_BITS-1:0] sum;
    sum = '0;
    for (int t = 0; t < FAN_IN; t++) begin
      sum = sum + RANK_BITS'(length_run[t]);
    end
    total <= sum;
    last_round <= (total == '0) ? 4'd0 : 4'((total - RANK_BITS'(1)) >> ROUND_BITS);
  end

  // RANK OF THE NEXT BOUNDARY
  always_ff @(posedge clk) begin
    logic [RANK_BITS+1:0] scaled;
    share <= (round == last_round) ? total - RANK_BITS'({last_round, ROUND_BITS'(0)})
                                   : RANK_BITS'(ROUND_RECORDS);
    case (lane)
      2'd0: scaled = {2'b00, share};
      2'd1: scaled = {1'b0, share, 1'b0};
      2'd2: scaled = {2'b00, share} + {1'b0, share, 1'b0};
      default: scaled = {share, 2'b00};
    endcase
    rank <= RANK_BITS'({round, ROUND_BITS'(0)}) + RANK_BITS'(scaled >> 2);
  end

  // SEQUENCE OF BOUNDARIES
  // The top asks for one boundary at a time, in any order, but the search always runs in order, from the
  // boundary before: its bounds and windows hold only for a step of one boundary. A request past the next
  // boundary searches the ones between and passes them over, and a request for a boundary already passed
  // starts again from the job's first. A result is taken only into an empty boundary register, so that
  // bound_ready drives that register alone.
  logic [4:0] current;
  logic       arrived;

  assign boundary_ready = !bound_valid;
  assign current = {round[2:0], lane};
  assign arrived = current == target;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      held <= 1'b0;
    end else if (request_valid) begin
      held <= 1'b1;
    end else if (state == IDLE) begin
      held <= 1'b0;
    end
    if (request_valid) begin
      held_index <= request_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      state <= WAIT_TOTAL;
      rank_valid <= 1'b0;
      settle <= '0;
      bound_valid <= 1'b0;
      forget <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      forget <= 1'b0;
      if (bound_valid && bound_ready) begin
        bound_valid <= 1'b0;
      end
      case (state)
        WAIT_TOTAL: begin
          settle <= settle + 2'd1;
          if (settle == 2'd3) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (held) begin
            target <= held_index;
            settle <= '0;
            state <= WAIT_RANK;
            if (last_valid && held_index > last_index) begin
              round <= {1'b0, 3'(last_index[4:2] + 3'(last_index[1:0] == 2'd3))};
              lane <= last_index[1:0] + 2'd1;
            end else begin
              round <= '0;
              lane <= '0;
              forget <= last_valid;
            end
          end
        end
        WAIT_RANK: begin
          settle <= settle + 2'd1;
          if (settle == 2'd1) begin
            rank_valid <= 1'b1;
            state <= READY;
          end
        end
        default: begin
          if (boundary_valid && boundary_ready) begin
            rank_valid <= 1'b0;
            settle <= '0;
            last_valid <= 1'b1;
            last_index <= current;
            if (arrived) begin
              bound_valid <= 1'b1;
              state <= IDLE;
            end else begin
              lane <= lane + 2'd1;
              if (lane == 2'd3) begin
                round <= round + 4'd1;
              end
              state <= WAIT_RANK;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n && !job_start && request_valid) begin
      one_request : assert (!held && (state == WAIT_TOTAL || state == IDLE));
    end
  end

  // BOUNDARY REGISTER
  always_ff @(posedge clk) begin
    if (boundary_valid && boundary_ready) begin
      for (int t = 0; t < FAN_IN; t++) begin
        bound_corank[16 * t +: 16] <= {1'b0, corank_run[t]};
      end
      bound_straddle <= boundary_straddle;
      bound_error <= boundary_error;
    end
  end

  // BLOCK REQUESTS
  logic [FAN_IN-1:0]                  waiting;
  logic [RUN_BITS-1:0]                next_run;
  logic                               next_valid;
  logic                               fetch_free;

  always_comb begin
    next_valid = |waiting;
    next_run = '0;
    for (int t = FAN_IN - 1; t >= 0; t--) begin
      if (waiting[t]) begin
        next_run = RUN_BITS'(t);
      end
    end
  end

  assign fetch_free = !fetch_valid;

  always_ff @(posedge clk) begin
    if (!reset_n || job_start) begin
      waiting <= '0;
      fetch_valid <= 1'b0;
    end else begin
      logic [FAN_IN-1:0] taken;
      taken = '0;
      if (fetch_valid && fetch_ready) begin
        fetch_valid <= 1'b0;
      end else if (fetch_free) begin
        fetch_valid <= next_valid;
        if (next_valid) begin
          taken[next_run] = 1'b1;
        end
      end
      waiting <= (waiting & ~taken) | load;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_free && next_valid) begin
      fetch_run <= next_run;
      fetch_block <= block_run[built_run(next_run)];
    end
  end

endmodule
