// Two-input merge node with a two-entry output buffer.
module mrg_merge_node
  import mrg_pkg::*;
(
  input  logic    clk,
  input  logic    reset_n,

  // LOWER INPUT (LOWER RUN INDICES)
  input  logic    lower_valid,
  input  logic    lower_end,
  input  record_t lower_data,
  output logic    lower_pop,

  // UPPER INPUT
  input  logic    upper_valid,
  input  logic    upper_end,
  input  record_t upper_data,
  output logic    upper_pop,

  // OUTPUT
  output logic    head_valid,
  output logic    head_end,
  output record_t head_data,
  input  logic    pop
);

  logic    lower_first;
  logic    take_lower;
  logic    both_end;
  logic    fire;
  record_t push_data;
  logic    spare_valid;
  logic    spare_end;
  record_t spare_data;
  logic    head_load;

  // COMPARE AND SELECT

  // Ties go to the lower input, which carries the lower runs.
  assign lower_first = record_order(lower_data) <= record_order(upper_data);
  assign take_lower = !lower_end && (upper_end || lower_first);

  // An end marker leaves only together with the other input's. This keeps
  // either input from running into its next segment before the other closes.
  assign both_end = lower_end && upper_end;

  // Registered ready: the node fires while the spare entry is free.
  assign fire = lower_valid && upper_valid && !spare_valid;
  assign lower_pop = fire && (take_lower || both_end);
  assign upper_pop = fire && !take_lower;
  assign push_data = take_lower ? lower_data : upper_data;

  // OUTPUT BUFFER
  assign head_load = pop || !head_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid || fire;
      end
      if (head_load) begin
        spare_valid <= 1'b0;
      end else if (fire) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (spare_valid) begin
        head_end <= spare_end;
        head_data <= spare_data;
      end else begin
        head_end <= both_end;
        head_data <= push_data;
      end
    end
    if (!head_load && fire) begin
      spare_end <= both_end;
      spare_data <= push_data;
    end
  end

endmodule
