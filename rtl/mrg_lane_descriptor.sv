// Segment descriptors: run counts of the current and the next segment.
module mrg_lane_descriptor
  import mrg_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       reset_n,

  // DESCRIPTOR PORT
  input  logic                                       desc_valid,
  output logic                                       desc_ready,
  input  logic [FAN_IN*SEGMENT_COUNT_BITS-1:0]       desc_count,

  // LEAF COUNTS
  output logic [FAN_IN-1:0]                          count_valid,
  output logic [FAN_IN-1:0][SEGMENT_COUNT_BITS-1:0]  count,
  input  logic [FAN_IN-1:0]                          count_take
);

  localparam int ENTRIES = 2;

  // Each leaf walks the two entries in turn at its own pace. An entry is
  // freed once every leaf has taken its count from it.
  logic [ENTRIES-1:0]                            entry_valid;
  logic [ENTRIES-1:0][FAN_IN*SEGMENT_COUNT_BITS-1:0] entry_count;
  logic [ENTRIES-1:0][FAN_IN-1:0]                entry_taken;
  logic [ENTRIES-1:0][FAN_IN-1:0]                taken_after;
  logic [ENTRIES-1:0]                            entry_free;
  logic                                          write_pointer;
  logic [FAN_IN-1:0]                             leaf_pointer;
  logic                                          accept;

  assign accept = desc_valid && desc_ready;

  // LEAF SIDE
  for (genvar r = 0; r < FAN_IN; r++) begin : g_leaf
    assign count_valid[r] = entry_valid[leaf_pointer[r]] && !entry_taken[leaf_pointer[r]][r];
    assign count[r] = entry_count[leaf_pointer[r]][r*SEGMENT_COUNT_BITS +: SEGMENT_COUNT_BITS];
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar r = 0; r < FAN_IN; r++) begin : g_leaf
      assign taken_after[e][r] = entry_taken[e][r] || (count_take[r] && leaf_pointer[r] == 1'(e));
    end
    assign entry_free[e] = entry_valid[e] && &taken_after[e];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      leaf_pointer <= '0;
    end else begin
      leaf_pointer <= leaf_pointer ^ count_take;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_taken <= '0;
      write_pointer <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_free[e]) begin
          entry_valid[e] <= 1'b0;
          entry_taken[e] <= '0;
        end else begin
          entry_taken[e] <= taken_after[e];
        end
      end
      if (accept) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      desc_ready <= accept ? !(entry_valid[!write_pointer] && !entry_free[!write_pointer])
                           : !(entry_valid[write_pointer] && !entry_free[write_pointer]);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_count[write_pointer] <= desc_count;
    end
  end

endmodule
