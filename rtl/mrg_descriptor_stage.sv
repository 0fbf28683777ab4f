// Descriptor register facing one lane, with the segment's straddle flag sent on to its output stage.
module mrg_descriptor_stage
  import mrg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,

  // SEGMENT FROM THE JOB CONTROLLER
  input  logic                                  segment_valid,
  input  logic [FAN_IN*SEGMENT_COUNT_BITS-1:0]  segment_count,
  input  logic                                  segment_straddle,

  // LANE
  output logic                                  desc_valid,
  input  logic                                  desc_ready,
  output logic [FAN_IN*SEGMENT_COUNT_BITS-1:0]  desc_count,

  output logic                                  desc_taken,      // the lane took the descriptor
  output logic                                  flag_valid,
  output logic                                  flag_straddle
);

  logic shown;

  // desc_ready reaches only the valid register. The controller sends a new
  // segment only after desc_taken, so a load never meets a pending one.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid <= 1'b0;
      shown <= 1'b0;
      desc_taken <= 1'b0;
      flag_valid <= 1'b0;
    end else begin
      desc_valid <= segment_valid || (desc_valid && !desc_ready);
      shown <= desc_valid;
      desc_taken <= shown && !desc_valid;
      flag_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_valid) begin
      desc_count <= segment_count;
      flag_straddle <= segment_straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      no_overwrite : assert (!(segment_valid && desc_valid));
    end
  end

endmodule
