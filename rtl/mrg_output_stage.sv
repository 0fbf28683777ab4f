// Output stage of one lane: straddling-key drop and the record stream port.
module mrg_output_stage
  import mrg_pkg::*;
(
  input  logic    clk,
  input  logic    reset_n,

  // LANE OUTPUT
  input  logic    lane_valid,
  output logic    lane_ready,
  input  record_t lane_data,
  input  logic    lane_last,
  input  logic    lane_empty,

  // STRADDLE FLAG OF EACH SEGMENT, IN SEGMENT ORDER
  input  logic    flag_valid,
  input  logic    flag_straddle,

  // RECORD STREAM
  output logic    rec_valid,
  input  logic    rec_ready,
  output record_t rec_data,
  output logic    rec_last,
  output logic    rec_empty,

  output logic    segment_done                 // a segment's last transfer was taken
);

  // CAPTURE
  // The capture register loads only while lane_ready is high, so that the
  // lane's pins reach it with no logic in between.
  logic    capture_valid;
  record_t capture_data;
  logic    capture_last;
  logic    capture_empty;
  logic    capture_done;
  logic    capture_full;

  always_ff @(posedge clk) begin
    if (lane_ready) begin
      capture_valid <= lane_valid;
      capture_data <= lane_data;
      capture_last <= lane_last;
      capture_empty <= lane_empty;
    end
  end

  assign capture_full = capture_valid && !capture_done;

  // STRADDLE FLAGS
  // At most two segments are sent to a lane ahead of the last one emitted.
  logic [1:0] flags;
  logic       flag_read;
  logic       flag_write;
  logic [1:0] flag_count;
  logic       flag_head;
  logic       flag_ready;
  logic       flag_pop;

  logic [1:0] flag_count_next;

  assign flag_head = flags[flag_read];
  assign flag_ready = flag_count != '0;
  assign flag_count_next = flag_count + 2'(flag_valid) - 2'(flag_pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flag_read <= 1'b0;
      flag_write <= 1'b0;
      flag_count <= '0;
    end else begin
      if (flag_valid) begin
        flag_write <= !flag_write;
      end
      if (flag_pop) begin
        flag_read <= !flag_read;
      end
      flag_count <= flag_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (flag_valid) begin
      flags[flag_write] <= flag_straddle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      no_flag_overflow : assert (!(flag_valid && !flag_pop && flag_count == 2'd2));
    end
  end

  // DROP
  // The first record of a segment whose starting boundary straddles a key is
  // dropped. If it was the only record, the segment closes empty.
  logic    spare_full;
  record_t spare_data;
  logic    spare_last;
  logic    spare_empty;
  logic    spare_leave;
  logic    spare_load;
  logic    leave_capture;
  logic    skid_ready;
  logic    upstream_valid;
  record_t upstream_data;
  logic    upstream_last;
  logic    upstream_empty;
  logic    segment_start;
  logic    output_load;
  logic    skid_load;
  logic    skid_valid;
  record_t skid_data;
  logic    skid_last;
  logic    skid_empty;
  logic    advance;
  logic    straddle;
  logic    drop;
  logic    convert;
  logic    present;
  record_t present_data;
  logic    present_last;
  logic    present_empty;

  assign advance = capture_full && (!segment_start || flag_ready);
  assign straddle = segment_start && flag_head && !capture_empty;
  assign drop = straddle && !capture_last;
  assign convert = straddle && capture_last;
  assign flag_pop = advance && leave_capture && segment_start;

  assign present = advance && !drop;
  assign present_data = convert ? '0 : capture_data;
  assign present_last = capture_last;
  assign present_empty = capture_empty || convert;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_start <= 1'b1;
    end else if (advance && leave_capture) begin
      segment_start <= capture_last;
    end
  end

  // SPARE

  assign spare_leave = spare_full && skid_ready;
  assign spare_load = present && (spare_full ? spare_leave : !skid_ready);
  assign leave_capture = advance && (drop || !spare_full || spare_leave);

  assign upstream_valid = skid_ready && (spare_full || present);
  assign upstream_data = spare_full ? spare_data : present_data;
  assign upstream_last = spare_full ? spare_last : present_last;
  assign upstream_empty = spare_full ? spare_empty : present_empty;

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= present_data;
      spare_last <= present_last;
      spare_empty <= present_empty;
    end
  end

  // CAPTURE AND SPARE STATE
  // lane_ready is raised only when the capture register is sure to be free by
  // the next edge, assuming a record arrives now and the skid stays full.
  logic capture_full_next;
  logic spare_full_next;
  logic segment_start_next;

  assign capture_full_next = lane_ready || (capture_full && !leave_capture);
  assign spare_full_next = spare_load || (spare_full && !spare_leave);
  assign segment_start_next = (advance && leave_capture) ? capture_last : segment_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_done <= 1'b1;
      spare_full <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      capture_done <= lane_ready ? 1'b0 : capture_done || leave_capture;
      spare_full <= spare_full_next;
      lane_ready <= !capture_full_next || (!spare_full_next && (!segment_start_next || flag_count_next != '0));
    end
  end

  // SKID BUFFER AT THE PORT
  // rec_ready reaches only the load enables of the output register and the
  // skid register, and the logic behind sees the registered skid state.

  assign skid_ready = !skid_valid;
  assign output_load = !rec_valid || rec_ready;
  assign skid_load = !output_load && upstream_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_empty <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      rec_valid <= skid_valid || upstream_valid;
      rec_last <= skid_valid ? skid_last : upstream_last;
      rec_empty <= skid_valid ? skid_empty : upstream_empty;
      skid_valid <= 1'b0;
    end else if (upstream_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      rec_data <= skid_valid ? skid_data : upstream_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= upstream_data;
      skid_last <= upstream_last;
      skid_empty <= upstream_empty;
    end
  end

  // SEGMENT COUNT
  logic last_shown;
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_shown <= 1'b0;
      ready_seen <= 1'b0;
      segment_done <= 1'b0;
    end else begin
      last_shown <= rec_valid && rec_last;
      ready_seen <= rec_ready;
      segment_done <= last_shown && ready_seen;
    end
  end

endmodule
