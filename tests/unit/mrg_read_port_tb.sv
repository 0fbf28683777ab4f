// Read port testbench: one fetch scheduler and its read steering against a reordering slave and checking sinks.
module mrg_read_port_tb
  import mrg_pkg::*;
#(
  parameter int PORT = 0
);

  localparam int RUNS = port_runs(PORT);         // split runs of the port
  localparam int FIRST = 4 * PORT;               // its first split run
  localparam int TIMEOUT = 400000;

  // DEVICE UNDER TEST
  logic                                      clk = 1'b0;
  logic                                      reset_n = 1'b0;
  logic                                      job_write = 1'b0;
  logic [4:0]                                job_entry = '0;
  logic [33:0]                               job_value = '0;
  logic                                      job_load = 1'b0;
  logic [FAN_IN-1:0][33:0]                   job_base;
  logic [RUNS-1:0][33:0]                     job_fence;
  logic [RUNS-1:0][LENGTH_BITS-1:0]          job_length;
  logic                                      segment_valid = 1'b0;
  logic                                      segment_side = 1'b0;
  logic [RUN_BITS-1:0]                       segment_run = '0;
  logic [LENGTH_BITS-1:0]                    segment_start = '0;
  logic [SEGMENT_COUNT_BITS-1:0]             segment_count = '0;
  logic                                      segment_last = 1'b0;
  logic                                      bracket_valid = 1'b0;
  logic [1:0]                                bracket_run = '0;
  logic [7:0]                                bracket_block = '0;
  logic [1:0][FAN_IN-1:0]                    lane_credit = '0;
  logic                                      arvalid;
  logic                                      arready = 1'b0;
  logic [39:0]                               araddr;
  logic [5:0]                                arid;
  logic                                      rvalid = 1'b0;
  logic                                      rready;
  logic [511:0]                              rdata = '0;
  logic [5:0]                                rid = '0;
  logic [1:0]                                rresp = '0;
  logic                                      land_valid;
  logic [5:0]                                land_id;
  logic                                      land_error;
  logic [3:0]                                land_mask;
  logic [7:0]                                land_address;
  logic                                      error_valid;
  logic [39:0]                               error_address;
  logic                                      scheduler_idle;
  logic                                      steering_idle;
  logic [1:0]                                lane_wr_valid;
  logic [1:0][RUN_BITS-1:0]                  lane_wr_run;
  record_t [1:0]                             lane_wr_data;
  logic                                      split_wr_valid;
  logic                                      split_wr_fence;
  logic [1:0]                                split_wr_run;
  logic [7:0]                                split_wr_address;
  record_t                                   split_wr_data;

  always #1 clk = ~clk;

  mrg_fetch_scheduler #(.PORT(PORT)) u_scheduler (
    .clk          (clk),
    .reset_n      (reset_n),
    .job_write    (job_write),
    .job_entry    (job_entry),
    .job_value    (job_value),
    .job_load     (job_load),
    .segment_valid(segment_valid),
    .segment_side (segment_side),
    .segment_run  (segment_run),
    .segment_start(segment_start),
    .segment_count(segment_count),
    .segment_last (segment_last),
    .bracket_valid(bracket_valid),
    .bracket_run  (bracket_run),
    .bracket_block(bracket_block),
    .lane_credit  (lane_credit),
    .arvalid      (arvalid),
    .arready      (arready),
    .araddr       (araddr),
    .arid         (arid),
    .land_valid   (land_valid),
    .land_id      (land_id),
    .land_error   (land_error),
    .land_mask    (land_mask),
    .land_address (land_address),
    .error_valid  (error_valid),
    .error_address(error_address),
    .idle         (scheduler_idle)
  );

  mrg_read_steering u_steering (
    .clk             (clk),
    .reset_n         (reset_n),
    .rvalid          (rvalid),
    .rready          (rready),
    .rdata           (rdata),
    .rid             (rid),
    .rresp           (rresp),
    .land_valid      (land_valid),
    .land_id         (land_id),
    .land_error      (land_error),
    .land_mask       (land_mask),
    .land_address    (land_address),
    .lane_wr_valid   (lane_wr_valid),
    .lane_wr_run     (lane_wr_run),
    .lane_wr_data    (lane_wr_data),
    .split_wr_valid  (split_wr_valid),
    .split_wr_fence  (split_wr_fence),
    .split_wr_run    (split_wr_run),
    .split_wr_address(split_wr_address),
    .split_wr_data   (split_wr_data),
    .idle            (steering_idle)
  );

  // MEMORY CONTENTS
  // Run r's records sit at 0x10_0000_0000 + r * 2^24, its fence table at
  // 0x20_0000_0000 + r * 2^20.
  function automatic record_t record_data(input int run, input int index);
    record_t data;
    for (int w = 0; w < 8; w++) begin
      data[32*w +: 32] = 32'(run * 32'h0100_0000 + index * 32'h10 + w) ^ (32'(w) * 32'h9E37_79B9);
    end
    return data;
  endfunction

  function automatic logic [KEY_BITS-1:0] fence_key(input int run, input int block);
    record_t data;
    data = record_data(run, 64 * block);
    return data[KEY_BITS-1:0];
  endfunction

  function automatic logic [511:0] memory_beat(input logic [39:0] address);
    logic [511:0] beat;
    int           run;
    int           beat_index;
    if (address[39:32] == 8'h10) begin
      run = int'(address[31:24]);
      beat_index = int'(address[23:6]);
      beat = {record_data(run, 2 * beat_index + 1), record_data(run, 2 * beat_index)};
    end else begin
      run = int'(address[27:20]);
      beat_index = int'(address[19:6]);
      for (int m = 0; m < 4; m++) begin
        beat[128*m +: 128] = fence_key(run, 4 * beat_index + m);
      end
    end
    return beat;
  endfunction

  // SCENARIO SETTINGS
  int  latency = 20;
  bit  reorder = 1'b0;
  int  arready_percent = 100;
  int  gap_percent = 0;
  int  error_per_mille = 0;
  int  credit_percent = 100;
  int  errors = 0;
  int  cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // SLAVE
  typedef struct {
    logic [39:0] address;
    logic [5:0]  id;
    int          due;
  } request_t;

  request_t    in_order[$];
  request_t    by_id[64][$];
  logic [39:0] shown_address;
  int          issued = 0;
  int          returned = 0;
  logic [39:0] first_error_address;
  bit          first_error_seen;

  always @(posedge clk) begin
    if (!reset_n) begin
      in_order.delete();
      for (int i = 0; i < 64; i++) begin
        by_id[i].delete();
      end
      rvalid <= 1'b0;
      arready <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        request_t request;
        if (arid[5:4] == 2'b00 ? int'(arid[2:0]) >= FAN_IN : int'(arid[1:0]) >= RUNS) begin
          $display("ERROR: read %h for a run that is not built", arid);
          errors++;
        end
        request.address = araddr;
        request.id = arid;
        request.due = cycle + latency;
        if (reorder) begin
          by_id[arid].push_back(request);
        end else begin
          in_order.push_back(request);
        end
        issued++;
      end
      arready <= $urandom_range(99) < arready_percent;

      if (rvalid && rready) begin
        returned++;
        if (rresp != 2'b00 && !first_error_seen) begin
          first_error_seen = 1'b1;
          first_error_address = shown_address;
        end
      end
      if (!rvalid || rready) begin
        request_t next;
        bit       found;
        found = 1'b0;
        if ($urandom_range(99) >= gap_percent) begin
          if (reorder) begin
            int start;
            start = $urandom_range(63);
            for (int i = 0; i < 64 && !found; i++) begin
              int candidate;
              candidate = (start + i) % 64;
              if (by_id[candidate].size() != 0 && by_id[candidate][0].due <= cycle) begin
                next = by_id[candidate].pop_front();
                found = 1'b1;
              end
            end
          end else if (in_order.size() != 0 && in_order[0].due <= cycle) begin
            next = in_order.pop_front();
            found = 1'b1;
          end
        end
        rvalid <= found;
        if (found) begin
          rdata <= memory_beat(next.address);
          rid <= next.id;
          rresp <= ($urandom_range(999) < error_per_mille) ? 2'b10 : 2'b00;
          shown_address = next.address;
        end
      end
    end
  end

  // LANE SINKS
  // Each lane expects its runs' records in range order and returns a credit
  // for every record it has taken, at most one per run per cycle.
  int expected[2][FAN_IN][$];
  int resident[2][FAN_IN];
  int lane_records[2];

  always @(posedge clk) begin
    if (!reset_n) begin
      lane_credit <= '0;
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < FAN_IN; r++) begin
          resident[s][r] = 0;
        end
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (lane_wr_valid[s]) begin
          int run;
          run = int'(lane_wr_run[s]);
          if (expected[s][run].size() == 0) begin
            $display("ERROR: lane %0d run %0d got a record with none expected", s, run);
            errors++;
          end else begin
            int index;
            index = expected[s][run].pop_front();
            if (lane_wr_data[s] != record_data(run, index)) begin
              $display("ERROR: lane %0d run %0d record %0d has the wrong data", s, run, index);
              errors++;
            end
          end
          resident[s][run]++;
          lane_records[s]++;
          job_delivered[s][run]++;
          if (resident[s][run] > BUFFER_RECORDS) begin
            $display("ERROR: lane %0d run %0d buffer overrun", s, run);
            errors++;
          end
        end
      end
      for (int s = 0; s < 2; s++) begin
        logic [FAN_IN-1:0] bits;
        bits = '0;
        // one record per lane per cycle, taken from a random run
        if ($urandom_range(99) < credit_percent) begin
          int start;
          start = $urandom_range(FAN_IN - 1);
          for (int i = 0; i < FAN_IN; i++) begin
            int run;
            run = (start + i) % FAN_IN;
            if (bits == '0 && resident[s][run] != 0) begin
              bits[run] = 1'b1;
              resident[s][run]--;
            end
          end
        end
        lane_credit[s] <= bits;
      end
    end
  end

  // SPLIT SINK
  // Fences are kept per split run of the port, and bracketing blocks hold the records of run FIRST + q.
  int  fence_seen[RUNS];
  int  fence_total[RUNS];
  bit  fence_written[RUNS][256];
  int  bracket_block_of[RUNS];
  int  bracket_expect[RUNS];
  int  bracket_got[RUNS];
  bit  bracket_open[RUNS];

  always @(posedge clk) begin
    if (reset_n && split_wr_valid && int'(split_wr_run) >= RUNS) begin
      $display("ERROR: split write to run %0d of the port, which is not built", split_wr_run);
      errors++;
    end else if (reset_n && split_wr_valid) begin
      int run;
      run = int'(split_wr_run);
      if (split_wr_fence) begin
        int index;
        index = int'(split_wr_address);
        if (index >= fence_total[run] || fence_written[run][index]) begin
          $display("ERROR: fence %0d of run %0d not expected", index, run);
          errors++;
        end else if (split_wr_data != RECORD_BITS'(fence_key(run, index))) begin
          $display("ERROR: fence %0d of run %0d has the wrong key", index, run);
          errors++;
        end
        fence_written[run][index] = 1'b1;
        fence_seen[run]++;
      end else begin
        if (!bracket_open[run] || int'(split_wr_address) != bracket_got[run]) begin
          $display("ERROR: bracket record %0d of run %0d not expected", split_wr_address, run);
          errors++;
        end else if (split_wr_data != record_data(FIRST + run, 64 * bracket_block_of[run] + bracket_got[run])) begin
          $display("ERROR: bracket record %0d of run %0d has the wrong data", split_wr_address, run);
          errors++;
        end
        bracket_got[run]++;
        if (bracket_got[run] == bracket_expect[run]) begin
          bracket_open[run] = 1'b0;
        end
      end
    end
  end

  // STIMULUS
  int length[FAN_IN];
  int position[2][FAN_IN];
  int segments_sent[2];
  typedef int run_counts_t[FAN_IN];
  run_counts_t segment_end[2][$];   // each run's records sent to the lane up to each segment's end
  int          job_delivered[2][FAN_IN];
  run_counts_t job_assigned[2];

  // Segments not yet fully delivered; the job controller keeps this at two.
  function automatic int unfinished(input int side);
    int total;
    total = 0;
    foreach (segment_end[side][i]) begin
      bit open;
      open = 1'b0;
      for (int r = 0; r < FAN_IN; r++) begin
        open |= segment_end[side][i][r] > job_delivered[side][r];
      end
      total += int'(open);
    end
    return total;
  endfunction

  task automatic load_job();
    for (int r = 0; r < FAN_IN; r++) begin
      length[r] = $urandom_range(MAX_RUN_RECORDS);
      job_base[r] = 34'((40'h10_0000_0000 + 40'(r) * 40'h100_0000) >> 6);
    end
    length[1] = 0;
    length[2] = MAX_RUN_RECORDS;
    length[FIRST + 1] = 0;
    length[FIRST + 2] = MAX_RUN_RECORDS;
    for (int q = 0; q < RUNS; q++) begin
      job_fence[q] = 34'((40'h20_0000_0000 + 40'(q) * 40'h10_0000) >> 6);
      job_length[q] = LENGTH_BITS'(length[FIRST + q]);
      fence_total[q] = (length[FIRST + q] + 63) / 64;
      fence_seen[q] = 0;
      for (int b = 0; b < 256; b++) begin
        fence_written[q][b] = 1'b0;
      end
      bracket_open[q] = 1'b0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < FAN_IN; r++) begin
        position[s][r] = 0;
        expected[s][r].delete();
      end
      segment_end[s].delete();
      for (int r = 0; r < FAN_IN; r++) begin
        job_delivered[s][r] = 0;
        job_assigned[s][r] = 0;
      end
    end
    // the job copy: bases, fences and lengths of the built runs, one entry a cycle at 8 x field + run; the
    // port takes the fences and lengths of its own runs
    for (int field = 0; field < 3; field++) begin
      for (int run = 0; run < FAN_IN; run++) begin
        @(posedge clk);
        job_write <= 1'b1;
        job_entry <= 5'(8 * field + run);
        if (field == 0) begin
          job_value <= job_base[run];
        end else if (field == 1) begin
          job_value <= run / 4 == PORT ? job_fence[run % 4] : 34'h3_dead_beef;
        end else begin
          job_value <= run / 4 == PORT ? 34'(job_length[run % 4]) : 34'd77;
        end
      end
    end
    @(posedge clk);
    job_write <= 1'b0;
    job_load <= 1'b1;
    @(posedge clk);
    job_load <= 1'b0;
  endtask

  // A segment's counts sum to at most 4,096, with some runs empty and odd edges.
  task automatic send_segment(input int side, input int limit);
    for (int r = 0; r < FAN_IN; r++) begin
      int count;
      int skip;
      @(posedge clk);
      skip = $urandom_range(3) == 0 ? $urandom_range(5) : 0;
      if (position[side][r] + skip > length[r]) begin
        skip = 0;
      end
      position[side][r] += skip;
      count = $urandom_range(4) == 0 ? 0 : $urandom_range(limit);
      if (position[side][r] + count > length[r]) begin
        count = length[r] - position[side][r];
      end
      segment_valid <= 1'b1;
      segment_side <= 1'(side);
      segment_run <= RUN_BITS'(r);
      segment_last <= r == FAN_IN - 1;
      segment_start <= LENGTH_BITS'(position[side][r]);
      segment_count <= SEGMENT_COUNT_BITS'(count);
      for (int i = 0; i < count; i++) begin
        expected[side][r].push_back(position[side][r] + i);
      end
      position[side][r] += count;
      job_assigned[side][r] += count;
    end
    segment_end[side].push_back(job_assigned[side]);
    @(posedge clk);
    segment_valid <= 1'b0;
    segment_last <= 1'b0;
    segments_sent[side]++;
  endtask

  function automatic int pending(input int side);
    int total;
    total = 0;
    for (int r = 0; r < FAN_IN; r++) begin
      total += expected[side][r].size();
    end
    return total;
  endfunction

  function automatic bit brackets_open();
    bit open;
    open = 1'b0;
    for (int q = 0; q < RUNS; q++) begin
      open |= bracket_open[q];
    end
    return open;
  endfunction

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (waited < TIMEOUT && !(pending(0) == 0 && pending(1) == 0 && scheduler_idle && steering_idle
           && !brackets_open())) begin
      @(posedge clk);
      waited++;
    end
    if (waited == TIMEOUT) begin
      $display("ERROR: port did not go idle (%0d and %0d records pending)", pending(0), pending(1));
      errors++;
    end
  endtask

  // Segments go out while at most two per lane are unfinished, with bracketing
  // block requests in between.
  task automatic run_job(input int segments, input int limit, input bit brackets);
    int sent[2];
    load_job();
    sent[0] = 0;
    sent[1] = 0;
    while (sent[0] < segments || sent[1] < segments) begin
      for (int s = 0; s < 2; s++) begin
        if (sent[s] < segments && unfinished(s) < 2) begin
          send_segment(s, limit);
          sent[s]++;
        end
      end
      if (brackets && $urandom_range(7) == 0) begin
        int q;
        q = $urandom_range(RUNS - 1);
        if (!bracket_open[q] && length[FIRST + q] > 0) begin
          int block;
          block = $urandom_range((length[FIRST + q] - 1) / 64);
          bracket_open[q] = 1'b1;
          bracket_block_of[q] = block;
          bracket_got[q] = 0;
          bracket_expect[q] = length[FIRST + q] - 64 * block > 64 ? 64 : length[FIRST + q] - 64 * block;
          @(posedge clk);
          bracket_valid <= 1'b1;
          bracket_run <= 2'(q);
          bracket_block <= 8'(block);
          @(posedge clk);
          bracket_valid <= 1'b0;
        end
      end
      repeat ($urandom_range(40)) @(posedge clk);
    end
    wait_idle();
    for (int q = 0; q < RUNS; q++) begin
      if (fence_seen[q] != fence_total[q]) begin
        $display("ERROR: run %0d got %0d of %0d fences", q, fence_seen[q], fence_total[q]);
        errors++;
      end
    end
  endtask

  task automatic reset_all();
    reset_n <= 1'b0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // THROUGHPUT
  // Two lanes each take every run's 512 records per segment; the slave
  // answers in order after 400 cycles.
  task automatic run_throughput(output real beats_per_cycle);
    int start_cycle;
    int start_records;
    load_job();
    for (int r = 0; r < FAN_IN; r++) begin
      length[r] = MAX_RUN_RECORDS;
    end
    for (int n = 0; n < 6; n++) begin
      for (int s = 0; s < 2; s++) begin
        while (unfinished(s) >= 2) @(posedge clk);
        for (int r = 0; r < FAN_IN; r++) begin
          @(posedge clk);
          segment_valid <= 1'b1;
          segment_side <= 1'(s);
          segment_run <= RUN_BITS'(r);
          segment_last <= r == FAN_IN - 1;
          segment_start <= LENGTH_BITS'(position[s][r]);
          segment_count <= SEGMENT_COUNT_BITS'(512);
          for (int i = 0; i < 512; i++) begin
            expected[s][r].push_back(position[s][r] + i);
          end
          position[s][r] += 512;
          job_assigned[s][r] += 512;
        end
        segment_end[s].push_back(job_assigned[s]);
        @(posedge clk);
        segment_valid <= 1'b0;
        segment_last <= 1'b0;
        segments_sent[s]++;
        if (n == 1 && s == 1) begin
          start_cycle = cycle;
          start_records = lane_records[0] + lane_records[1];
        end
      end
    end
    while (pending(0) + pending(1) > 4096) @(posedge clk);
    beats_per_cycle = real'(lane_records[0] + lane_records[1] - start_records) / 2.0 / real'(cycle - start_cycle);
    wait_idle();
  endtask

  bit job_done;

  initial begin
    real rate;
    job_base = '0;
    job_fence = '0;
    job_length = '0;
    lane_records[0] = 0;
    lane_records[1] = 0;
    segments_sent[0] = 0;
    segments_sent[1] = 0;
    reset_all();

    // in order, random arready, slow lanes
    latency = 30;
    arready_percent = 70;
    credit_percent = 60;
    run_job(12, 700, 1'b1);
    $display("in order: %0d reads", issued);

    // reordered returns with gaps
    reorder = 1'b1;
    gap_percent = 30;
    arready_percent = 90;
    credit_percent = 100;
    run_job(12, 900, 1'b1);
    $display("reordered: %0d reads", issued);

    // read errors: the first failing beat by arrival is reported once, and
    // its address is held by the time the port is idle
    first_error_seen = 1'b0;
    error_per_mille = 20;
    job_done = 1'b0;
    fork
      begin
        run_job(4, 500, 1'b1);
        job_done = 1'b1;
      end
      begin
        int reports;
        reports = 0;
        while (!job_done) begin
          @(posedge clk);
          if (error_valid) begin
            reports++;
          end
        end
        if (reports != 1 || !first_error_seen) begin
          $display("ERROR: %0d error reports", reports);
          errors++;
        end
        if (error_address != first_error_address) begin
          $display("ERROR: error address %h, first failing read was %h", error_address, first_error_address);
          errors++;
        end
      end
    join
    error_per_mille = 0;

    // reset in mid-traffic, then a new job at once
    fork
      run_job(20, 900, 1'b1);
      begin
        repeat (3000) @(posedge clk);
        reset_n <= 1'b0;
      end
    join_any
    disable fork;
    segment_valid <= 1'b0;
    bracket_valid <= 1'b0;
    repeat (4) @(posedge clk);
    reset_n <= 1'b1;
    run_job(6, 900, 1'b1);
    $display("after reset: %0d reads", issued);

    // throughput
    reset_all();
    reorder = 1'b0;
    gap_percent = 0;
    latency = 400;
    arready_percent = 100;
    credit_percent = 100;
    run_throughput(rate);
    $display("FIGURE port_beats_per_cycle %0.3f", rate);
    if (rate < 0.95) begin
      $display("ERROR: port rate %0.3f beats per cycle", rate);
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(2 * 4000000);
    $display("ERROR: timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
