// Lane output: drops shadowed records, frames each segment and registers the record stream.
module mrg_lane_output
  import mrg_pkg::*;
(
  input  logic    clk,
  input  logic    reset_n,

  // MERGED RECORDS
  input  logic    in_valid,
  input  logic    in_end,
  input  record_t in_data,
  output logic    in_pop,

  // RECORD STREAM
  output logic    out_valid,
  input  logic    out_ready,
  output record_t out_data,
  output logic    out_last,
  output logic    out_empty
);

  logic    held_valid;     // last record kept in the segment, not yet passed on
  record_t held_data;
  logic    same_key;
  logic    take_first;
  logic    replace;
  logic    drop;
  logic    close;
  logic    room;
  logic    push;
  record_t push_data;
  logic    push_empty;
  logic    spare_valid;
  record_t spare_data;
  logic    spare_last;
  logic    spare_empty;
  logic    out_load;

  // DROP STAGE
  // The held record is sent on only when the next record or the end marker
  // arrives, because only then is it known whether it ends the segment.
  assign same_key = record_key(in_data) == record_key(held_data);
  assign room = !spare_valid;

  assign take_first = in_valid && !in_end && !held_valid;
  assign drop = in_valid && !in_end && held_valid && same_key;
  assign replace = in_valid && !in_end && held_valid && !same_key && room;
  assign close = in_valid && in_end && room;
  assign in_pop = take_first || drop || replace || close;

  assign push = replace || close;
  assign push_empty = close && !held_valid;
  assign push_data = push_empty ? '0 : held_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (take_first) begin
      held_valid <= 1'b1;
    end else if (close) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first || replace) begin
      held_data <= in_data;
    end
  end

  // OUTPUT REGISTER AND SPARE
  // out_ready reaches only the load enables of this pair, and the drop stage
  // sees the registered spare state.
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_empty <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= spare_valid || push;
        out_last <= spare_valid ? spare_last : close;
        out_empty <= spare_valid ? spare_empty : push_empty;
        spare_valid <= 1'b0;
      end else if (push) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= spare_valid ? spare_data : push_data;
    end
    if (!out_load && push) begin
      spare_data <= push_data;
      spare_last <= close;
      spare_empty <= push_empty;
    end
  end

endmodule
