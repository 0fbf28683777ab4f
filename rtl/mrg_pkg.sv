// Shared sizes, record fields and the merge order of the compaction engine.
package mrg_pkg;

  // SIZES
  localparam int FAN_IN = 8;                    // runs, run buffers and fence and bracket memories
  localparam int RUN_BITS = $clog2(FAN_IN);
  localparam int RECORD_BITS = 256;
  localparam int KEY_BITS = 128;
  localparam int SEQ_BITS = 56;
  localparam int ORDER_BITS = KEY_BITS + SEQ_BITS;
  localparam int MAX_RUN_RECORDS = 16384;
  localparam int LENGTH_BITS = 15;              // 0 to 16,384 records
  localparam int BLOCK_RECORDS = 64;            // records behind one fence
  localparam int BUFFER_RECORDS = 64;           // records in one run buffer
  localparam int ROUND_RECORDS = 16384;
  localparam int LANES = 4;
  localparam int SEGMENT_COUNT_BITS = 13;       // 0 to 4,096 records of one run in one segment

  // RUNS PER READ PORT
  // Run index bit 2 names the read port and the split partition's half: runs 0-3 on port 0, the rest on
  // port 1. A run within its port is numbered in two bits.
  function automatic int port_runs(input int port);
    return port == 0 ? 4 : FAN_IN - 4;
  endfunction

  // SELECTIONS OVER RUNS
  // An index past the last built run reads as the last run, so that a
  // selection builds no input for a run that does not exist. A full set of
  // runs takes the index as it is, because synthesis keeps the clamp's logic
  // even where it changes nothing.
  function automatic logic [RUN_BITS-1:0] built_run(input logic [RUN_BITS-1:0] run);
    return FAN_IN == 2 ** RUN_BITS ? run
         : run < RUN_BITS'(FAN_IN - 1) ? run
         : RUN_BITS'(FAN_IN - 1);
  endfunction

  function automatic logic [1:0] built_port_run(input int port, input logic [1:0] run);
    return port_runs(port) == 4 ? run
         : int'(run) < port_runs(port) - 1 ? run
         : 2'(port_runs(port) - 1);
  endfunction

  typedef logic [RECORD_BITS-1:0] record_t;
  typedef logic [ORDER_BITS-1:0] order_t;

  // RECORD FIELDS
  // Key byte 0 sits in bits [7:0] and is the most significant byte of the comparison.
  function automatic logic [KEY_BITS-1:0] record_key(input record_t record);
    logic [KEY_BITS-1:0] key;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      key[KEY_BITS-1-8*i -: 8] = record[8*i +: 8];
    end
    return key;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SEQ_BITS-1:0] record_sequence(input record_t record);
    return record[KEY_BITS +: SEQ_BITS];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Ascending order value: key, then sequence descending.
  function automatic order_t record_order(input record_t record);
    return {record_key(record), ~record_sequence(record)};
  endfunction

endpackage
