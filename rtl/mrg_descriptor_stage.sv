// Segment register of one read port, gathering a segment's runs for its lanes and passing them to its fetch scheduler.
module mrg_descriptor_stage
  import mrg_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  // SEGMENT FROM THE JOB CONTROLLER, ONE RUN PER ENTRY
  input  logic                                       segment_valid,
  input  logic                                       segment_side,     // 0: the port's first lane, 1: its second
  input  logic [RUN_BITS-1:0]                        segment_run,
  input  logic [LENGTH_BITS-1:0]                     segment_start,
  input  logic [SEGMENT_COUNT_BITS-1:0]              segment_count,
  input  logic                                       segment_last,
  input  logic                                       segment_straddle,

  // THE SAME ENTRIES FOR THE FETCH SCHEDULER
  output logic                                       fetch_valid,
  output logic                                       fetch_side,
  output logic [RUN_BITS-1:0]                        fetch_run,
  output logic [LENGTH_BITS-1:0]                     fetch_start,
  output logic [SEGMENT_COUNT_BITS-1:0]              fetch_count,
  output logic                                       fetch_last,

  // LANES
  output logic [1:0]                                 desc_valid,
  input  logic [1:0]                                 desc_ready,
  output logic [FAN_IN*SEGMENT_COUNT_BITS-1:0]       desc_count,

  output logic                                       desc_taken,       // a lane took the descriptor
  output logic [1:0]                                 flag_valid,
  output logic                                       flag_straddle
);

  logic                                      shown;
  logic [FAN_IN-1:0][SEGMENT_COUNT_BITS-1:0] count;

  // The counts are held until the lane takes the descriptor. The controller
  // sends the port a new segment only after desc_taken, and desc_ready
  // reaches only the valid registers.
  always_ff @(posedge clk) begin
    if (segment_valid) begin
      count[segment_run] <= segment_count;
      fetch_side <= segment_side;
      fetch_run <= segment_run;
      fetch_start <= segment_start;
      fetch_count <= segment_count;
      fetch_last <= segment_last;
    end
    if (segment_valid && segment_last) begin
      flag_straddle <= segment_straddle;
    end
  end

  assign desc_count = count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      desc_valid <= '0;
      shown <= 1'b0;
      desc_taken <= 1'b0;
      flag_valid <= '0;
    end else begin
      fetch_valid <= segment_valid;
      for (int side = 0; side < 2; side++) begin
        desc_valid[side] <= (segment_valid && segment_last && segment_side == 1'(side))
                         || (desc_valid[side] && !desc_ready[side]);
        flag_valid[side] <= segment_valid && segment_last && segment_side == 1'(side);
      end
      shown <= desc_valid != '0;
      desc_taken <= shown && desc_valid == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      no_overwrite : assert (!(segment_valid && desc_valid != '0));
    end
  end

endmodule
