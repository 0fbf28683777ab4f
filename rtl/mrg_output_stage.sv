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

  // STRADDLE FLAGS
  // At most two segments are sent to a lane ahead of the last one emitted.
  logic [1:0] flags;
  logic       flag_read;
  logic       flag_write;
  logic [1:0] flag_count;
  logic [1:0] flag_count_next;
  logic       flag_head;
  logic       flag_pop;

  assign flag_head = flags[flag_read];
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
  logic    flag_known;                          // the next record's segment has its flag
  logic    segment_start;
  logic    arrive;
  logic    straddle;
  logic    convert;
  logic    keep;
  record_t kept_data;
  logic    kept_empty;

  assign lane_ready = !spare_full && flag_known;
  assign arrive = lane_valid && lane_ready;
  assign straddle = segment_start && flag_head && !lane_empty;
  assign convert = straddle && lane_last;
  assign keep = arrive && !(straddle && !lane_last);
  assign kept_data = convert ? '0 : lane_data;
  assign kept_empty = lane_empty || convert;
  assign flag_pop = arrive && segment_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_start <= 1'b1;
      flag_known <= 1'b0;
    end else begin
      if (arrive) begin
        segment_start <= lane_last;
      end
      flag_known <= !(arrive ? lane_last : segment_start) || flag_count_next != '0;
    end
  end

  // OUTPUT REGISTER AND SPARE
  // rec_ready reaches only the load enable of the output register and the
  // spare's full flag. The lane sees the spare's free flag, so a record it
  // sends while the stream stalls always has a place.
  logic    output_load;
  record_t spare_data;
  logic    spare_clear;
  logic    spare_last;
  logic    spare_empty;

  assign output_load = !rec_valid || rec_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
      rec_last <= 1'b0;
      rec_empty <= 1'b0;
      spare_full <= 1'b0;
    end else if (output_load) begin
      rec_valid <= spare_full || keep;
      rec_last <= spare_full ? spare_last : lane_last;
      rec_empty <= spare_full ? spare_empty : kept_empty;
      spare_full <= 1'b0;
    end else if (keep) begin
      spare_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      rec_data <= spare_full ? (spare_clear ? '0 : spare_data) : kept_data;
    end
  end

  // While it is free, the spare takes whatever the lane presents, so that its
  // load enable is a register. It keeps the record as it came, and a dropped
  // key's data is cleared on the way out.
  always_ff @(posedge clk) begin
    if (!spare_full) begin
      spare_data <= lane_data;
      spare_clear <= convert;
      spare_last <= lane_last;
      spare_empty <= kept_empty;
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
