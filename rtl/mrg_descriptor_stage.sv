// Segment register of one read port in the north band, holding a segment for its lane and its fetch scheduler.
module mrg_descriptor_stage
  import mrg_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  // SEGMENT FROM THE JOB CONTROLLER
  input  logic                                       segment_valid,
  input  logic                                       segment_side,     // 0: the port's first lane, 1: its second
  input  logic [FAN_IN-1:0][LENGTH_BITS-1:0]         segment_start,
  input  logic [FAN_IN-1:0][SEGMENT_COUNT_BITS-1:0]  segment_count,
  input  logic                                       segment_straddle,

  // SEGMENT FOR THE FETCH SCHEDULER
  output logic                                       fetch_valid,
  output logic                                       fetch_side,
  output logic [FAN_IN-1:0][LENGTH_BITS-1:0]         fetch_start,
  output logic [FAN_IN-1:0][SEGMENT_COUNT_BITS-1:0]  fetch_count,

  // LANES
  output logic [1:0]                                 desc_valid,
  input  logic [1:0]                                 desc_ready,
  output logic [FAN_IN*SEGMENT_COUNT_BITS-1:0]       desc_count,

  output logic                                       desc_taken,       // a lane took the descriptor
  output logic [1:0]                                 flag_valid,
  output logic                                       flag_straddle
);

  logic shown;

  // The segment is held until its lane takes the descriptor. The controller
  // sends the port a new segment only after desc_taken, and desc_ready
  // reaches only the valid registers.
  always_ff @(posedge clk) begin
    if (segment_valid) begin
      fetch_side <= segment_side;
      fetch_start <= segment_start;
      fetch_count <= segment_count;
      flag_straddle <= segment_straddle;
    end
  end

  assign desc_count = fetch_count;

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
        desc_valid[side] <= (segment_valid && segment_side == 1'(side)) || (desc_valid[side] && !desc_ready[side]);
        flag_valid[side] <= segment_valid && segment_side == 1'(side);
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
