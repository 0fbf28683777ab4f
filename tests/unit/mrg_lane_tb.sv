// Lane testbench: random segments against a reference merge, framing, credits and single-run rate.
module mrg_lane_tb;
  import mrg_pkg::*;

  localparam int SEGMENTS = 14;
  localparam int RATE_RUN = 3;
  localparam int RATE_SEGMENT = 6;              // one run alone, out_ready high
  localparam int RANDOM_READY_SEGMENT = 7;      // one run alone, out_ready random
  localparam int TIMEOUT = 200000;
  localparam int LATENCY_LIMIT = 7;

  typedef struct packed {
    logic [KEY_BITS-1:0] key;
    logic [SEQ_BITS-1:0] inverse_sequence;
    logic [RUN_BITS-1:0] run;
    logic [15:0]         index;
    record_t             record;
  } entry_t;

  // DEVICE UNDER TEST
  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 wr_valid = 1'b0;
  logic [RUN_BITS-1:0]                  wr_run = '0;
  record_t                              wr_data = '0;
  logic [FAN_IN-1:0]                    credit;
  logic                                 desc_valid = 1'b0;
  logic                                 desc_ready;
  logic [FAN_IN*SEGMENT_COUNT_BITS-1:0] desc_count = '0;
  logic                                 out_valid;
  logic                                 out_ready = 1'b0;
  record_t                              out_data;
  logic                                 out_last;
  logic                                 out_empty;
  logic [3:0]                           scan_out;

  always #1 clk = ~clk;

  mrg_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'b0),
    .scan_out  (scan_out),
    .wr_valid  (wr_valid),
    .wr_run    (wr_run),
    .wr_data   (wr_data),
    .credit    (credit),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_count(desc_count),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last),
    .out_empty (out_empty)
  );

  // STIMULUS AND EXPECTED OUTPUT
  int      segment_count [SEGMENTS][FAN_IN];
  int      segment_total [SEGMENTS];
  bit      descriptor_after_data [SEGMENTS];
  int      ready_percent [SEGMENTS];
  record_t write_queue [FAN_IN][$];
  int      write_segment [FAN_IN][$];
  int      written [SEGMENTS];
  record_t expected_data [$];
  bit      expected_last [$];
  bit      expected_empty [$];
  int      expected_segment [$];
  bit      segment_done [SEGMENTS];

  function automatic logic [KEY_BITS-1:0] make_key(int value);
    logic [63:0] spread;
    spread = 64'(value) * 64'h9E37_79B9_7F4A_7C15;
    return {16'(value), spread, 48'(spread >> 16)};
  endfunction

  function automatic record_t make_record(logic [KEY_BITS-1:0] key, logic [SEQ_BITS-1:0] sequence_number,
                                         int segment, int run, int index);
    record_t record;
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      record[8*i +: 8] = key[KEY_BITS-1-8*i -: 8];
    end
    record[KEY_BITS +: SEQ_BITS] = sequence_number;
    record[191:184] = 8'($urandom);
    record[255:192] = {16'(segment), 8'(run), 16'(index), 24'($urandom)};
    return record;
  endfunction

  // Keys from low to low + span - 1 and sequence numbers below sequence_span;
  // a forced key, if not negative, replaces the first one drawn.
  task automatic make_run(int segment, int run, int count, int low, int span, int sequence_span,
                          bit distinct, int forced_key);
    entry_t sorted [$];
    for (int i = 0; i < count; i++) begin
      entry_t entry;
      int value;
      value = distinct ? low + i : low + int'($urandom_range(span - 1));
      if (i == 0 && forced_key >= 0) begin
        value = forced_key;
      end
      entry = '0;
      entry.key = make_key(value);
      entry.inverse_sequence = ~SEQ_BITS'($urandom_range(sequence_span - 1));
      sorted.push_back(entry);
    end
    sorted.sort();
    for (int i = 0; i < count; i++) begin
      write_queue[run].push_back(make_record(sorted[i].key, ~sorted[i].inverse_sequence, segment, run, i));
      write_segment[run].push_back(segment);
    end
    segment_count[segment][run] = count;
  endtask

  task automatic make_expected(int segment);
    entry_t merged [$];
    int position [FAN_IN];
    int kept;
    logic [KEY_BITS-1:0] previous_key;

    // Records of the segment sit at the tail of each run's queue.
    for (int r = 0; r < FAN_IN; r++) begin
      position[r] = write_queue[r].size() - segment_count[segment][r];
      for (int i = 0; i < segment_count[segment][r]; i++) begin
        entry_t entry;
        entry.record = write_queue[r][position[r] + i];
        entry.key = record_key(entry.record);
        entry.inverse_sequence = ~record_sequence(entry.record);
        entry.run = RUN_BITS'(r);
        entry.index = 16'(i);
        merged.push_back(entry);
      end
    end
    merged.sort();

    kept = 0;
    previous_key = '0;
    for (int i = 0; i < merged.size(); i++) begin
      if (i == 0 || merged[i].key != previous_key) begin
        expected_data.push_back(merged[i].record);
        expected_last.push_back(1'b0);
        expected_empty.push_back(1'b0);
        expected_segment.push_back(segment);
        kept++;
      end
      previous_key = merged[i].key;
    end
    if (kept == 0) begin
      expected_data.push_back('0);
      expected_last.push_back(1'b1);
      expected_empty.push_back(1'b1);
      expected_segment.push_back(segment);
    end else begin
      expected_last[expected_last.size() - 1] = 1'b1;
    end
    segment_total[segment] = 0;
    for (int r = 0; r < FAN_IN; r++) begin
      segment_total[segment] += segment_count[segment][r];
    end
  endtask

  task automatic make_segment(int segment);
    int ready_choices [4] = '{100, 80, 50, 20};
    ready_percent[segment] = ready_choices[$urandom_range(3)];
    descriptor_after_data[segment] = 1'b0;
    for (int r = 0; r < FAN_IN; r++) begin
      segment_count[segment][r] = 0;
    end

    case (segment)
      // dense duplicates, equal key and sequence across runs
      0: for (int r = 0; r < FAN_IN; r++) make_run(segment, r, int'($urandom_range(30)), 0, 16, 3, 1'b0, -1);

      // all counts zero, descriptor before and after
      1, 2, 9, 13: begin
        descriptor_after_data[segment] = segment == 2;
      end

      // zero counts mixed in, descriptor after the data
      3: begin
        for (int r = 0; r < FAN_IN; r++) begin
          if ($urandom_range(1) == 1) make_run(segment, r, int'($urandom_range(1, 60)), 0, 200, 2, 1'b0, -1);
        end
        descriptor_after_data[segment] = 1'b1;
      end

      // run 5 wins the whole segment before the others
      4: begin
        for (int r = 0; r < FAN_IN; r++) begin
          if (r == 5) make_run(segment, r, 150, 0, 150, 1, 1'b1, -1);
          else make_run(segment, r, 10, 1000, 50, 4, 1'b0, -1);
        end
      end

      // short segment ahead of the rate measurement
      5: begin
        for (int r = 0; r < FAN_IN; r++) make_run(segment, r, int'($urandom_range(3)), 0, 8, 2, 1'b0, -1);
        ready_percent[segment] = 100;
      end

      // one run alone from a full buffer
      RATE_SEGMENT, RANDOM_READY_SEGMENT: begin
        make_run(segment, RATE_RUN, BUFFER_RECORDS, 500, BUFFER_RECORDS, 1, 1'b1, -1);
        descriptor_after_data[segment] = 1'b1;
        ready_percent[segment] = segment == RATE_SEGMENT ? 100 : 50;
      end

      // wide key range, few duplicates
      8: for (int r = 0; r < FAN_IN; r++) make_run(segment, r, int'($urandom_range(70)), 0, 100000, 100, 1'b0, -1);

      // segment 11 opens with the key that closes segment 10, which must not be dropped
      10: for (int r = 0; r < FAN_IN; r++) make_run(segment, r, int'($urandom_range(1, 12)), 0, 20, 2, 1'b0, r == 1 ? 20 : -1);
      11: for (int r = 0; r < FAN_IN; r++) make_run(segment, r, int'($urandom_range(12)), 21, 20, 2, 1'b0, r == 0 ? 20 : -1);

      // counts beyond the buffer depth
      default: for (int r = 0; r < FAN_IN; r++) make_run(segment, r, int'($urandom_range(120)), 0, 400, 3, 1'b0, -1);
    endcase
    make_expected(segment);
  endtask

  // CHECKING
  int      cycle;
  int      errors;
  int      credits [FAN_IN];
  int      next_descriptor;
  bit      last_valid;
  bit      last_ready;
  record_t last_data;
  bit      last_last;
  bit      last_empty;
  int      rate_first;
  int      rate_last;
  int      random_first;
  int      random_last;
  int      random_transfers;
  int      starved_cycles [$];
  int      head_seen [logic [63:0]];
  int      latency_max;
  int      latency_samples;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit run_held(int run, int segment);
    if (run != RATE_RUN) begin
      return 1'b0;
    end
    return (segment > RATE_SEGMENT && !segment_done[RATE_SEGMENT])
        || (segment > RANDOM_READY_SEGMENT && !segment_done[RANDOM_READY_SEGMENT]);
  endfunction

  // The lane leaves reset two cycles after rst_n rises, and the top no earlier.
  bit running = 1'b0;

  always @(posedge clk) begin
    if (running) begin
      cycle++;

      // Output rules and contents.
      if (last_valid && !last_ready) begin
        if (!out_valid || out_data != last_data || out_last != last_last || out_empty != last_empty) begin
          fail("output changed while stalled");
        end
      end
      if (out_ready && !out_valid) begin
        starved_cycles.push_back(cycle);
      end
      if (out_valid && out_ready) begin
        if (expected_data.size() == 0) begin
          fail("transfer after the last segment");
        end else begin
          int segment;
          segment = expected_segment.pop_front();
          if (out_data != expected_data[0] || out_last != expected_last[0] || out_empty != expected_empty[0]) begin
            fail($sformatf("segment %0d: got %h last %b empty %b, expected %h last %b empty %b", segment,
                           out_data, out_last, out_empty, expected_data[0], expected_last[0], expected_empty[0]));
          end
          if (segment == RATE_SEGMENT) begin
            if (rate_first < 0) rate_first = cycle;
            rate_last = cycle;
            // Records that reach the head before the segment flows wait for the
            // previous segment to close, so only later ones measure the pipeline.
            if (!head_seen.exists(out_data[255:192])) begin
              fail("record left the lane without passing the head register");
            end else if (head_seen[out_data[255:192]] > rate_first) begin
              latency_samples++;
              if (cycle - head_seen[out_data[255:192]] > latency_max) begin
                latency_max = cycle - head_seen[out_data[255:192]];
              end
            end
          end
          if (segment == RANDOM_READY_SEGMENT) begin
            if (random_first < 0) random_first = cycle;
            random_last = cycle;
            random_transfers++;
          end
          if (expected_last[0]) begin
            segment_done[segment] = 1'b1;
          end
          void'(expected_data.pop_front());
          void'(expected_last.pop_front());
          void'(expected_empty.pop_front());
        end
      end
      last_valid = out_valid;
      last_ready = out_ready;
      last_data = out_data;
      last_last = out_last;
      last_empty = out_empty;

      // Head register of the measured run.
      if (dut.g_leaf[RATE_RUN].u_leaf.head_valid && !dut.g_leaf[RATE_RUN].u_leaf.head_end) begin
        if (!head_seen.exists(dut.g_leaf[RATE_RUN].u_leaf.head_data[255:192])) begin
          head_seen[dut.g_leaf[RATE_RUN].u_leaf.head_data[255:192]] = cycle;
        end
      end

      // Credits.
      for (int r = 0; r < FAN_IN; r++) begin
        if (credit[r]) begin
          credits[r]++;
          if (credits[r] > BUFFER_RECORDS) fail($sformatf("run %0d credit beyond the buffer depth", r));
        end
      end

      // Descriptors.
      if (desc_valid && desc_ready) begin
        next_descriptor++;
      end
      desc_valid <= 1'b0;
      if (next_descriptor < SEGMENTS) begin
        if (!descriptor_after_data[next_descriptor] || written[next_descriptor] == segment_total[next_descriptor]) begin
          desc_valid <= desc_valid || $urandom_range(3) == 0;
          for (int r = 0; r < FAN_IN; r++) begin
            desc_count[r*SEGMENT_COUNT_BITS +: SEGMENT_COUNT_BITS] <= SEGMENT_COUNT_BITS'(segment_count[next_descriptor][r]);
          end
        end
      end

      // Writes.
      wr_valid <= 1'b0;
      if ($urandom_range(99) < 70) begin
        int start;
        start = int'($urandom_range(FAN_IN - 1));
        for (int k = 0; k < FAN_IN; k++) begin
          int r;
          r = (start + k) % FAN_IN;
          if (write_queue[r].size() != 0 && credits[r] > 0 && !run_held(r, write_segment[r][0])) begin
            wr_valid <= 1'b1;
            wr_run <= RUN_BITS'(r);
            wr_data <= write_queue[r].pop_front();
            written[write_segment[r].pop_front()]++;
            credits[r]--;
            break;
          end
        end
      end

      // Back-pressure.
      if (expected_segment.size() != 0) begin
        out_ready <= $urandom_range(99) < ready_percent[expected_segment[0]];
      end else begin
        out_ready <= 1'($urandom_range(1));
      end
    end
  end

  // SEQUENCE
  initial begin
    errors = 0;
    cycle = 0;
    next_descriptor = 0;
    rate_first = -1;
    random_first = -1;
    random_transfers = 0;
    latency_max = 0;
    latency_samples = 0;
    for (int r = 0; r < FAN_IN; r++) begin
      credits[r] = BUFFER_RECORDS;
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      make_segment(s);
    end

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    running = 1'b1;

    while (expected_data.size() != 0 && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    // SUMMARY
    if (expected_data.size() != 0) begin
      fail($sformatf("timeout with %0d transfers outstanding", expected_data.size()));
    end
    for (int r = 0; r < FAN_IN; r++) begin
      if (credits[r] != BUFFER_RECORDS) fail($sformatf("run %0d ends with %0d credits", r, credits[r]));
    end
    if (out_valid) begin
      fail("output valid after the last segment");
    end

    $display("single run, out_ready high: %0d records in %0d cycles", BUFFER_RECORDS, rate_last - rate_first + 1);
    if (rate_last - rate_first + 1 != BUFFER_RECORDS) begin
      fail("single run below one record per cycle");
    end
    $display("head register to output: at most %0d cycles over %0d records", latency_max, latency_samples);
    if (latency_max > LATENCY_LIMIT || latency_samples < BUFFER_RECORDS / 2) begin
      fail("lane latency above the limit");
    end
    begin
      int starved;
      starved = 0;
      foreach (starved_cycles[i]) begin
        if (starved_cycles[i] >= random_first && starved_cycles[i] <= random_last) starved++;
      end
      $display("single run, out_ready random: %0d transfers in %0d cycles, %0d cycles ready without a record",
               random_transfers, random_last - random_first + 1, starved);
      if (starved != 0) begin
        fail("output starved while the run buffer held data");
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS (%0d cycles)", cycle);
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
