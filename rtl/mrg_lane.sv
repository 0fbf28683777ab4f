// Lane partition: merges its eight run ranges into one segment per round.
module mrg_lane
  import mrg_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,          // raw core reset
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out,

  // RUN BUFFER WRITES
  input  logic                                wr_valid,
  input  logic [RUN_BITS-1:0]                 wr_run,
  input  logic [RECORD_BITS-1:0]              wr_data,
  output logic [FAN_IN-1:0]                   credit,

  // SEGMENT DESCRIPTORS
  input  logic                                desc_valid,
  output logic                                desc_ready,
  input  logic [FAN_IN*SEGMENT_COUNT_BITS-1:0] desc_count,

  // RECORD OUTPUT
  output logic                                out_valid,
  input  logic                                out_ready,
  output logic [RECORD_BITS-1:0]              out_data,
  output logic                                out_last,
  output logic                                out_empty
);

endmodule
