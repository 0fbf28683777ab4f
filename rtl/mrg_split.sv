// Split partition: finds the exact lane boundaries of every round from the fences and bracketing blocks.
module mrg_split
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,            // raw core reset
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // JOB
  input  logic                          job_start,
  input  logic [FAN_IN*LENGTH_BITS-1:0] job_length,

  // WRITES FROM READ PORT 0 (RUNS 0-3)
  input  logic                          wr0_valid,
  input  logic                          wr0_fence,
  input  logic [1:0]                    wr0_run,
  input  logic [7:0]                    wr0_address,
  input  logic [RECORD_BITS-1:0]        wr0_data,

  // WRITES FROM READ PORT 1 (RUNS 4-7)
  input  logic                          wr1_valid,
  input  logic                          wr1_fence,
  input  logic [1:0]                    wr1_run,
  input  logic [7:0]                    wr1_address,
  input  logic [RECORD_BITS-1:0]        wr1_data,

  // BRACKETING BLOCK REQUESTS
  output logic                          fetch_valid,
  input  logic                          fetch_ready,
  output logic [RUN_BITS-1:0]           fetch_run,
  output logic [7:0]                    fetch_block,

  // BOUNDARIES
  output logic                          bound_valid,
  input  logic                          bound_ready,
  output logic [FAN_IN*16-1:0]          bound_corank,
  output logic                          bound_straddle,
  output logic                          bound_error
);

endmodule
