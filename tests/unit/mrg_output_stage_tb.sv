// Output stage testbench: straddling-key drop, empty segments, stream rules under back-pressure, and full rate.
module mrg_output_stage_tb;
  import mrg_pkg::*;

  localparam int SEGMENTS = 3000;

  logic    clk = 1'b0;
  logic    reset_n = 1'b0;
  logic    lane_valid = 1'b0;
  logic    lane_ready;
  record_t lane_data = '0;
  logic    lane_last = 1'b0;
  logic    lane_empty = 1'b0;
  logic    flag_valid = 1'b0;
  logic    flag_straddle = 1'b0;
  logic    rec_valid;
  logic    rec_ready = 1'b0;
  record_t rec_data;
  logic    rec_last;
  logic    rec_empty;
  logic    segment_done;

  always #1 clk = ~clk;

  mrg_output_stage dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_data    (lane_data),
    .lane_last    (lane_last),
    .lane_empty   (lane_empty),
    .flag_valid   (flag_valid),
    .flag_straddle(flag_straddle),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .rec_last     (rec_last),
    .rec_empty    (rec_empty),
    .segment_done (segment_done)
  );

  typedef struct packed {
    record_t data;
    logic    last;
    logic    empty;
  } transfer_t;

  int        errors = 0;
  int        cycle = 0;
  int        valid_percent = 100;
  int        ready_percent = 100;
  transfer_t sent_by_lane[$];
  transfer_t expected[$];
  int        segments_started = 0;
  int        segments_closed = 0;
  int        segments_counted = 0;
  int        records_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // SEGMENTS
  // Each segment is a straddle flag, sent ahead as the descriptor stage does,
  // and the lane's transfers. The expected stream follows the drop rule.
  task automatic make_segment(input int size, input bit straddle);
    for (int i = 0; i < size; i++) begin
      transfer_t t;
      t.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      t.last = i == size - 1;
      t.empty = 1'b0;
      sent_by_lane.push_back(t);
      if (i == 0 && straddle) begin
        if (size == 1) begin
          transfer_t closed;
          closed.data = '0;
          closed.last = 1'b1;
          closed.empty = 1'b1;
          expected.push_back(closed);
        end
      end else begin
        expected.push_back(t);
      end
    end
    if (size == 0) begin
      transfer_t closed;
      closed.data = '0;
      closed.last = 1'b1;
      closed.empty = 1'b1;
      sent_by_lane.push_back(closed);
      expected.push_back(closed);
    end
  endtask

  // LANE SIDE
  // The lane's output register loads when out_ready is high or it is empty.
  always @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
    end else if (!lane_valid || lane_ready) begin
      if (sent_by_lane.size() != 0 && $urandom_range(99) < valid_percent) begin
        transfer_t t;
        t = sent_by_lane.pop_front();
        lane_valid <= 1'b1;
        lane_data <= t.data;
        lane_last <= t.last;
        lane_empty <= t.empty;
      end else begin
        lane_valid <= 1'b0;
      end
    end
  end

  // STREAM SIDE
  logic      held_valid = 1'b0;
  transfer_t held;

  always @(posedge clk) begin
    if (reset_n) begin
      if (held_valid && !(rec_valid && {rec_data, rec_last, rec_empty} == held)) begin
        $display("ERROR: cycle %0d: transfer changed or withdrawn before it was taken", cycle);
        errors++;
      end
      held_valid <= rec_valid && !rec_ready;
      held <= {rec_data, rec_last, rec_empty};
      if (rec_valid && rec_ready) begin
        transfer_t want;
        if (expected.size() == 0) begin
          $display("ERROR: cycle %0d: transfer with none expected", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if ({rec_data, rec_last, rec_empty} != want) begin
            $display("ERROR: cycle %0d: transfer %0d differs (last %b empty %b, expected %b %b)",
                     cycle, records_seen, rec_last, rec_empty, want.last, want.empty);
            errors++;
          end
        end
        records_seen++;
        if (rec_last) begin
          segments_closed++;
        end
      end
      if (segment_done) begin
        segments_counted++;
      end
      rec_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // FLAGS
  // At most two segments are announced ahead of the last one closed.
  task automatic announce(input bit straddle);
    while (segments_started - segments_closed >= 2) @(posedge clk);
    @(posedge clk);
    flag_valid <= 1'b1;
    flag_straddle <= straddle;
    @(posedge clk);
    flag_valid <= 1'b0;
    segments_started++;
  endtask

  task automatic run(input int segments, input int longest);
    for (int n = 0; n < segments; n++) begin
      int size;
      bit straddle;
      size = $urandom_range(3) == 0 ? $urandom_range(2) : $urandom_range(longest);
      straddle = $urandom_range(2) == 0;
      announce(straddle);
      repeat (6) @(posedge clk);
      make_segment(size, straddle);
    end
    while (expected.size() != 0 && cycle < 400000) @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  initial begin
    int start_cycle;
    int start_records;
    real rate;

    repeat (4) @(posedge clk);
    reset_n <= 1'b1;

    // random valid and ready
    valid_percent = 70;
    ready_percent = 60;
    run(SEGMENTS, 20);

    // full rate
    valid_percent = 100;
    ready_percent = 100;
    start_cycle = cycle;
    start_records = records_seen;
    fork
      run(20, 500);
    join_none
    repeat (2000) @(posedge clk);
    rate = real'(records_seen - start_records) / 2000.0;
    wait fork;
    $display("FIGURE records_per_cycle %0.3f", rate);
    if (rate < 0.97) begin
      $display("ERROR: %0.3f records per cycle at full rate", rate);
      errors++;
    end

    if (expected.size() != 0 || sent_by_lane.size() != 0) begin
      $display("ERROR: %0d transfers never arrived", expected.size());
      errors++;
    end
    if (segments_counted != segments_closed || segments_closed != segments_started) begin
      $display("ERROR: %0d segments announced, %0d closed, %0d counted", segments_started, segments_closed, segments_counted);
      errors++;
    end
    $display("%0d segments, %0d transfers", segments_closed, records_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(2 * 1000000);
    $display("ERROR: timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
