// Lane partition: merges its run ranges into one segment per round.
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

  logic                                         reset_n;
  logic [FAN_IN-1:0]                            count_valid;
  logic [FAN_IN-1:0][SEGMENT_COUNT_BITS-1:0]    count;
  logic [FAN_IN-1:0]                            count_take;
  logic [FAN_IN-1:0]                            readable;
  logic [FAN_IN-1:0]                            read;
  record_t [FAN_IN-1:0]                         read_data;
  logic [FAN_IN-1:0]                            leaf_valid;
  logic [FAN_IN-1:0]                            leaf_end;
  record_t [FAN_IN-1:0]                         leaf_data;
  logic [FAN_IN-1:0]                            leaf_pop;
  logic                                         root_valid;
  logic                                         root_end;
  record_t                                      root_data;
  logic                                         root_pop;

  // RESET AND SCAN
  mrg_reset_sync u_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .sync_reset_n(reset_n)
  );

  // Scan chains are stitched after synthesis.
  logic unused_scan;
  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out = '0;

  // DESCRIPTORS
  mrg_lane_descriptor u_descriptor (
    .clk        (clk),
    .reset_n    (reset_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_count (desc_count),
    .count_valid(count_valid),
    .count      (count),
    .count_take (count_take)
  );

  // RUN BUFFERS
  mrg_run_buffers u_buffers (
    .clk      (clk),
    .reset_n  (reset_n),
    .wr_valid (wr_valid),
    .wr_run   (wr_run),
    .wr_data  (wr_data),
    .credit   (credit),
    .read     (read),
    .readable (readable),
    .read_data(read_data)
  );

  // LEAVES
  for (genvar r = 0; r < FAN_IN; r++) begin : g_leaf
    mrg_leaf u_leaf (
      .clk        (clk),
      .reset_n    (reset_n),
      .count_valid(count_valid[r]),
      .count      (count[r]),
      .count_take (count_take[r]),
      .readable   (readable[r]),
      .read       (read[r]),
      .read_data  (read_data[r]),
      .head_valid (leaf_valid[r]),
      .head_end   (leaf_end[r]),
      .head_data  (leaf_data[r]),
      .pop        (leaf_pop[r])
    );
  end

  // MERGE TREE
  mrg_merge_tree u_tree (
    .clk       (clk),
    .reset_n   (reset_n),
    .leaf_valid(leaf_valid),
    .leaf_end  (leaf_end),
    .leaf_data (leaf_data),
    .leaf_pop  (leaf_pop),
    .root_valid(root_valid),
    .root_end  (root_end),
    .root_data (root_data),
    .root_pop  (root_pop)
  );

  // DROP AND OUTPUT
  mrg_lane_output u_output (
    .clk      (clk),
    .reset_n  (reset_n),
    .in_valid (root_valid),
    .in_end   (root_end),
    .in_data  (root_data),
    .in_pop   (root_pop),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .out_last (out_last),
    .out_empty(out_empty)
  );

endmodule
