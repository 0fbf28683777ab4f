// Merge tree of two-input nodes over the leaves of one lane.
module mrg_merge_tree
  import mrg_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,

  // LEAVES
  input  logic [FAN_IN-1:0]      leaf_valid,
  input  logic [FAN_IN-1:0]      leaf_end,
  input  record_t [FAN_IN-1:0]   leaf_data,
  output logic [FAN_IN-1:0]      leaf_pop,

  // ROOT
  output logic                   root_valid,
  output logic                   root_end,
  output record_t                root_data,
  input  logic                   root_pop
);

  localparam int LEVELS = $clog2(FAN_IN);
  localparam int SLOTS = 1 << LEVELS;

  // Heap numbering: node n takes 2n as its lower input and 2n+1 as its upper
  // input, and leaf r sits at SLOTS + r, so lower inputs carry lower runs.
  logic [2*SLOTS-1:1]    valid;
  logic [2*SLOTS-1:1]    end_marker;
  record_t [2*SLOTS-1:1] data;
  logic [2*SLOTS-1:1]    pop;

  // First run under a heap position
  function automatic int first_run(input int position);
    int slot;
    slot = position;
    for (int level = 0; level < LEVELS; level++) begin
      if (slot < SLOTS) begin
        slot = 2 * slot;
      end
    end
    return slot - SLOTS;
  endfunction

  // LEAF SLOTS
  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    if (r < FAN_IN) begin : g_leaf
      assign valid[SLOTS+r] = leaf_valid[r];
      assign end_marker[SLOTS+r] = leaf_end[r];
      assign data[SLOTS+r] = leaf_data[r];
      assign leaf_pop[r] = pop[SLOTS+r];
    end else begin : g_empty
      // A slot without a run shows a permanent end marker.
      assign valid[SLOTS+r] = 1'b1;
      assign end_marker[SLOTS+r] = 1'b1;
      assign data[SLOTS+r] = '0;
    end
  end

  // NODES
  // A node with runs on its lower input alone is a wire, so those runs reach
  // the root a level sooner, and a node with no run below it shows a
  // permanent end marker. Neither builds a compare or a buffer.
  for (genvar n = 1; n < SLOTS; n++) begin : g_node
    if (first_run(2 * n + 1) < FAN_IN) begin : g_merge
      mrg_merge_node u_node (
        .clk        (clk),
        .reset_n    (reset_n),
        .lower_valid(valid[2*n]),
        .lower_end  (end_marker[2*n]),
        .lower_data (data[2*n]),
        .lower_pop  (pop[2*n]),
        .upper_valid(valid[2*n+1]),
        .upper_end  (end_marker[2*n+1]),
        .upper_data (data[2*n+1]),
        .upper_pop  (pop[2*n+1]),
        .head_valid (valid[n]),
        .head_end   (end_marker[n]),
        .head_data  (data[n]),
        .pop        (pop[n])
      );
    end else if (first_run(2 * n) < FAN_IN) begin : g_wire
      logic unused_upper;
      assign valid[n] = valid[2*n];
      assign end_marker[n] = end_marker[2*n];
      assign data[n] = data[2*n];
      assign pop[2*n] = pop[n];
      assign pop[2*n+1] = 1'b0;
      assign unused_upper = ^{valid[2*n+1], end_marker[2*n+1], data[2*n+1]};
    end else begin : g_empty
      logic unused_inputs;
      assign valid[n] = 1'b1;
      assign end_marker[n] = 1'b1;
      assign data[n] = '0;
      assign pop[2*n] = 1'b0;
      assign pop[2*n+1] = 1'b0;
      assign unused_inputs = ^{pop[n], valid[2*n+1:2*n], end_marker[2*n+1:2*n], data[2*n], data[2*n+1]};
    end
  end

  // ROOT
  assign root_valid = valid[1];
  assign root_end = end_marker[1];
  assign root_data = data[1];
  assign pop[1] = root_pop;

endmodule
