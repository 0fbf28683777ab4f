// Split testbench: plays the top for each case job and checks every boundary against the search model.
module mrg_split_tb;
  import mrg_pkg::*;

  localparam int CASE_TIMEOUT = 400000;   // cycles for one job
  localparam int MAX_BLOCKS = MAX_RUN_RECORDS / BLOCK_RECORDS;

  // DEVICE UNDER TEST
  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          job_start = 1'b0;
  logic                          length_valid = 1'b0;
  logic [RUN_BITS-1:0]           length_run = '0;
  logic [LENGTH_BITS-1:0]        length_value = '0;
  logic                          request_valid = 1'b0;
  logic [4:0]                    request_index = '0;
  logic [1:0]                    wr_valid = '0;
  logic [1:0]                    wr_fence = '0;
  logic [1:0][1:0]               wr_run = '0;
  logic [1:0][7:0]               wr_address = '0;
  logic [1:0][RECORD_BITS-1:0]   wr_data = '0;
  logic                          fetch_valid;
  logic                          fetch_ready = 1'b0;
  logic [RUN_BITS-1:0]           fetch_run;
  logic [7:0]                    fetch_block;
  logic                          bound_valid;
  logic                          bound_ready = 1'b0;
  logic [FAN_IN*16-1:0]          bound_corank;
  logic                          bound_straddle;
  logic                          bound_error;
  logic [3:0]                    scan_out;

  always #1 clk = ~clk;

  mrg_split dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .job_start     (job_start),
    .length_valid  (length_valid),
    .length_run    (length_run),
    .length_value  (length_value),
    .request_valid (request_valid),
    .request_index (request_index),
    .wr0_valid     (wr_valid[0]),
    .wr0_fence     (wr_fence[0]),
    .wr0_run       (wr_run[0]),
    .wr0_address   (wr_address[0]),
    .wr0_data      (wr_data[0]),
    .wr1_valid     (wr_valid[1]),
    .wr1_fence     (wr_fence[1]),
    .wr1_run       (wr_run[1]),
    .wr1_address   (wr_address[1]),
    .wr1_data      (wr_data[1]),
    .fetch_valid   (fetch_valid),
    .fetch_ready   (fetch_ready),
    .fetch_run     (fetch_run),
    .fetch_block   (fetch_block),
    .bound_valid   (bound_valid),
    .bound_ready   (bound_ready),
    .bound_corank  (bound_corank),
    .bound_straddle(bound_straddle),
    .bound_error   (bound_error)
  );

  // CASE DATA
  int                  run_length [FAN_IN];
  logic [KEY_BITS-1:0] run_key [FAN_IN][];
  logic [SEQ_BITS-1:0] run_sequence [FAN_IN][];
  logic [KEY_BITS-1:0] fence_key [FAN_IN][MAX_BLOCKS];
  int                  expected_corank [$][FAN_IN];
  bit                  expected_straddle [$];
  bit                  expected_error [$];

  int errors = 0;
  int boundaries = 0;
  int cycle = 0;
  int fixed_latency = -1;           // a fixed fetch delay instead of a random one
  int ready_percent = 60;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic record_t make_record(logic [KEY_BITS-1:0] key, logic [SEQ_BITS-1:0] sequence_number);
    record_t record;
    record = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int i = 0; i < KEY_BITS / 8; i++) begin
      record[8 * i +: 8] = key[KEY_BITS - 1 - 8 * i -: 8];
    end
    record[KEY_BITS +: SEQ_BITS] = sequence_number;
    return record;
  endfunction

  bit fences_filled;

  // Fence b of a run is the key of its record 64b unless the case overrides it.
  task automatic fill_fences(int filled [FAN_IN]);
    if (!fences_filled) begin
      for (int r = 0; r < FAN_IN; r++) begin
        for (int b = 0; b < MAX_BLOCKS; b++) begin
          fence_key[r][b] = (b * BLOCK_RECORDS < filled[r]) ? run_key[r][b * BLOCK_RECORDS] : '0;
        end
      end
      fences_filled = 1'b1;
    end
  endtask

  // A case file may be written for up to eight runs. Its runs from FAN_IN up must be empty, or the case
  // cannot run on this build and fails.
  localparam int FILE_RUNS = 8;

  task automatic read_case(string path);
    int    fd;
    int    code;
    int    case_runs;
    string word;
    string line;
    int    values [FILE_RUNS + 2];
    int    filled [FAN_IN];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR: cannot open %s", path);
      errors++;
      return;
    end
    fences_filled = 1'b0;
    expected_corank.delete();
    expected_straddle.delete();
    expected_error.delete();
    code = $fgets(line, fd);
    forever begin
      code = $fscanf(fd, "%s", word);
      if (code != 1 || word == "end") begin
        break;
      end
      if (word == "job") begin
        code = $fgets(line, fd);
        case_runs = $sscanf(line, " %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                            values[4], values[5], values[6], values[7]);
        for (int r = FAN_IN; r < case_runs; r++) begin
          if (values[r] != 0) begin
            $display("ERROR: %s: run %0d holds %0d records, and only %0d runs are built", path, r, values[r], FAN_IN);
            errors++;
          end
        end
        for (int r = 0; r < FAN_IN; r++) begin
          run_length[r] = (r < case_runs) ? values[r] : 0;
          run_key[r] = new[run_length[r]];
          run_sequence[r] = new[run_length[r]];
          filled[r] = 0;
        end
      end else if (word == "seg") begin
        int                  run;
        int                  count;
        int                  sequence_step;
        logic [KEY_BITS-1:0] key;
        logic [KEY_BITS-1:0] key_step;
        logic [SEQ_BITS-1:0] sequence_number;
        code = $fscanf(fd, " %d %d %h %h %h %d", run, count, key, key_step, sequence_number, sequence_step);
        for (int i = 0; i < count && run < FAN_IN; i++) begin
          run_key[run][filled[run]] = key + KEY_BITS'(i) * key_step;
          run_sequence[run][filled[run]] = sequence_number + SEQ_BITS'(i * sequence_step);
          filled[run]++;
        end
      end else if (word == "fence") begin
        int                  run;
        int                  index;
        logic [KEY_BITS-1:0] key;
        fill_fences(filled);
        code = $fscanf(fd, " %d %d %h", run, index, key);
        if (run < FAN_IN) begin
          fence_key[run][index] = key;
        end
      end else if (word == "bound") begin
        int corank [FAN_IN];
        int straddle;
        int error;
        fill_fences(filled);
        code = $fgets(line, fd);
        code = $sscanf(line, " %d %d %d %d %d %d %d %d %d %d", values[0], values[1], values[2], values[3],
                       values[4], values[5], values[6], values[7], values[8], values[9]);
        if (code != case_runs + 2) begin
          $display("ERROR: %s: a boundary of %0d values in a case of %0d runs", path, code, case_runs);
          errors++;
        end
        for (int r = 0; r < FAN_IN; r++) begin
          corank[r] = (r < case_runs) ? values[r] : 0;
        end
        straddle = values[case_runs];
        error = values[case_runs + 1];
        expected_corank.push_back(corank);
        expected_straddle.push_back(straddle != 0);
        expected_error.push_back(error != 0);
      end
    end
    $fclose(fd);
  endtask

  // WRITE PORTS
  // Each port keeps a list of writes; fences go first, then the records of each requested block.
  typedef struct {
    bit                  fence;
    int                  run;
    int                  address;
    logic [KEY_BITS-1:0] key;
    logic [SEQ_BITS-1:0] sequence_number;
  } write_t;

  write_t port_queue [2][$];

  task automatic queue_fences();
    int fences [FAN_IN];
    int sent [FAN_IN];
    int left;
    left = 0;
    for (int r = 0; r < FAN_IN; r++) begin
      fences[r] = (run_length[r] + BLOCK_RECORDS - 1) / BLOCK_RECORDS;
      sent[r] = 0;
      left += fences[r];
    end
    // Fences of a half interleave between its runs in a random order.
    while (left > 0) begin
      int r;
      r = $urandom_range(FAN_IN - 1);
      if (sent[r] < fences[r]) begin
        write_t write;
        write.fence = 1'b1;
        write.run = r;
        write.address = sent[r];
        write.key = fence_key[r][sent[r]];
        write.sequence_number = '0;
        port_queue[r / 4].push_back(write);
        sent[r]++;
        left--;
      end
    end
  endtask

  // Blocks requested and not yet written, with the cycle at which their first record may go.
  int block_run [2][$];
  int block_number [2][$];
  int block_next [2][$];
  int block_due [2][$];

  always @(posedge clk) begin
    if (fetch_valid && fetch_ready) begin
      automatic int port;
      port = int'(fetch_run) / 4;
      block_run[port].push_back(int'(fetch_run));
      block_number[port].push_back(int'(fetch_block));
      block_next[port].push_back(0);
      block_due[port].push_back(cycle + ((fixed_latency >= 0) ? fixed_latency : $urandom_range(80, 2)));
      if (int'(fetch_block) * BLOCK_RECORDS >= run_length[fetch_run]) begin
        $display("ERROR: cycle %0d: fetch of block %0d beyond run %0d", cycle, fetch_block, fetch_run);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    fetch_ready <= ($urandom_range(99) < 70);
    for (int port = 0; port < 2; port++) begin
      wr_valid[port] <= 1'b0;
      if (port_queue[port].size() > 0) begin
        if ($urandom_range(99) < 85) begin
          automatic write_t write;
          write = port_queue[port].pop_front();
          wr_valid[port] <= 1'b1;
          wr_fence[port] <= 1'b1;
          wr_run[port] <= 2'(write.run % 4);
          wr_address[port] <= 8'(write.address);
          wr_data[port] <= make_record(write.key, SEQ_BITS'($urandom));
        end
      end else begin
        automatic int ready [$];
        for (int i = 0; i < block_run[port].size(); i++) begin
          if (block_due[port][i] <= cycle) begin
            ready.push_back(i);
          end
        end
        if (ready.size() > 0 && (fixed_latency >= 0 || $urandom_range(99) < 80)) begin
          automatic int i;
          automatic int r;
          automatic int position;
          i = (fixed_latency >= 0) ? ready[0] : ready[$urandom_range(ready.size() - 1)];
          r = block_run[port][i];
          position = block_number[port][i] * BLOCK_RECORDS + block_next[port][i];
          wr_valid[port] <= 1'b1;
          wr_fence[port] <= 1'b0;
          wr_run[port] <= 2'(r % 4);
          wr_address[port] <= 8'(block_next[port][i]);
          wr_data[port] <= make_record(run_key[r][position], run_sequence[r][position]);
          block_next[port][i]++;
          if (block_next[port][i] == BLOCK_RECORDS || position + 1 == run_length[r]) begin
            block_run[port].delete(i);
            block_number[port].delete(i);
            block_next[port].delete(i);
            block_due[port].delete(i);
          end
        end
      end
    end
  end

  // REQUEST ORDER
  int request_order [$];            // boundary index of each request, in the order sent

  task automatic plan_requests(bit shuffle);
    int count;
    count = expected_corank.size();
    request_order.delete();
    for (int j = 0; j < count; j++) begin
      request_order.push_back(j);
    end
    if (!shuffle || count == 0) begin
      return;
    end

    // Last boundary first, the rest shuffled
    for (int n = count - 2; n > 0; n--) begin
      int other;
      int swap;
      other = $urandom_range(n);
      swap = request_order[n];
      request_order[n] = request_order[other];
      request_order[other] = swap;
    end
    request_order.pop_back();
    request_order.push_front(count - 1);

    // Repeats
    // A jump followed by its successor checks that the search keeps the positions of a boundary it
    // reached from the start of every run.
    request_order.push_back(0);
    begin
      int jump;
      jump = $urandom_range(count - 1);
      request_order.push_back(jump);
      if (jump + 1 < count) begin
        request_order.push_back(jump + 1);
      end
    end
    repeat ($urandom_range(3, 1)) begin
      request_order.push_back($urandom_range(count - 1));
    end
  endtask

  // BOUNDARY CHECKS
  int issued;                       // requests sent in this job
  int received;
  int last_boundary_cycle;

  always @(posedge clk) begin
    bound_ready <= ($urandom_range(99) < ready_percent);
    if (bound_valid && bound_ready) begin
      if (received >= issued) begin
        $display("ERROR: cycle %0d: a boundary without a request", cycle);
        errors++;
      end else begin
        automatic int j;
        automatic bit mismatch;
        j = request_order[received];
        mismatch = bound_straddle != expected_straddle[j] || bound_error != expected_error[j];
        for (int r = 0; r < FAN_IN; r++) begin
          if (int'(bound_corank[16 * r +: 16]) != expected_corank[j][r]) begin
            mismatch = 1'b1;
          end
        end
        if (mismatch) begin
          $write("ERROR: boundary %0d, request %0d, got", j, received);
          for (int r = 0; r < FAN_IN; r++) begin
            $write(" %0d", bound_corank[16 * r +: 16]);
          end
          $write(" s%0d e%0d, expected", bound_straddle, bound_error);
          for (int r = 0; r < FAN_IN; r++) begin
            $write(" %0d", expected_corank[j][r]);
          end
          $display(" s%0d e%0d", expected_straddle[j], expected_error[j]);
          errors++;
        end
      end
      received <= received + 1;
      last_boundary_cycle <= cycle;
    end
  end

  // TRACE
  bit debug = 1'b0;
  int last_state = -1;

  int last_fence_state = -1;

  always @(posedge clk) begin
    if (debug && int'(dut.u_fence_search.state) != last_fence_state) begin
      $display("%0d: fence state %0d probe run %0d index %0d settled %b done %b", cycle,
               dut.u_fence_search.state, dut.u_fence_search.probe_run, dut.u_fence_search.probe_index,
               dut.u_fence_search.settled, dut.u_fence_search.run_done);
      last_fence_state <= int'(dut.u_fence_search.state);
    end
  end

  always @(posedge clk) begin
    if (debug && int'(dut.u_record_search.state) != last_state) begin
      $write("%0d: search state %0d step %0d passes %0d lo", cycle, dut.u_record_search.state,
             dut.u_record_search.search_step, dut.u_record_search.passes);
      for (int r = 0; r < FAN_IN; r++) begin
        $write(" %0d", dut.u_bounds.lo_q[r]);
      end
      $write(" hi");
      for (int r = 0; r < FAN_IN; r++) begin
        $write(" %0d", dut.u_bounds.hi_q[r]);
      end
      $display(" crossed %0d probe %0d.%0d", dut.u_bounds.crossed, dut.u_record_search.probe_run,
               dut.u_record_search.probe_position);
      last_state <= int'(dut.u_record_search.state);
    end
    if (debug && fetch_valid && fetch_ready) begin
      $display("%0d:   fetch run %0d block %0d", cycle, fetch_run, fetch_block);
    end
    if (debug && request_valid) begin
      $display("%0d: request boundary %0d", cycle, request_index);
    end
  end

  // JOBS
  task automatic run_case(string name, string folder, bit shuffle);
    int    started;
    string order;
    read_case({folder, "/", name, ".txt"});
    plan_requests(shuffle);

    // The job's inputs change on the falling edge. Some simulators run a non-blocking assignment in
    // an initial block as a blocking one, and a change made on the rising edge could then reach the
    // split a cycle early.
    @(negedge clk);
    received <= 0;
    issued <= 0;

    // Lengths run by run, job_start a cycle after the last
    for (int r = 0; r < FAN_IN; r++) begin
      repeat ($urandom_range(2)) @(negedge clk);
      length_valid <= 1'b1;
      length_run <= RUN_BITS'(r);
      length_value <= LENGTH_BITS'(run_length[r]);
      @(negedge clk);
      length_valid <= 1'b0;
    end
    job_start <= 1'b1;
    @(negedge clk);
    job_start <= 1'b0;
    started = cycle;
    queue_fences();

    // One request at a time, each sent once the result before it is taken
    foreach (request_order[n]) begin
      repeat ($urandom_range(20)) @(negedge clk);
      request_valid <= 1'b1;
      request_index <= 5'(request_order[n]);
      issued <= n + 1;
      @(negedge clk);
      request_valid <= 1'b0;
      while (received <= n && cycle - started < CASE_TIMEOUT) begin
        @(negedge clk);
      end
      if (received <= n) begin
        $display("ERROR: %s: no result for boundary %0d, request %0d", name, request_order[n], n);
        errors++;
        break;
      end
    end

    // Nothing may follow the last result
    repeat (200) @(posedge clk);
    if (received != request_order.size()) begin
      $display("ERROR: %s: %0d of %0d boundaries", name, received, request_order.size());
      errors++;
    end
    if (block_run[0].size() + block_run[1].size() != 0) begin
      $display("ERROR: %s: blocks left unwritten", name);
      errors++;
    end
    boundaries += received;
    order = shuffle ? "" : " serial";
    if (shuffle) begin
      foreach (request_order[n]) begin
        order = $sformatf("%s %0d", order, request_order[n]);
      end
    end
    $display("case %-26s boundaries %3d  cycles %7d  order%s", name, received, last_boundary_cycle - started, order);
  endtask

  initial begin
    string folder;
    string list;
    string only;
    string name;
    string order;
    int    fd;
    int    code;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/split";
    end
    // Jobs ask for their boundaries in order, or last first and then shuffled with repeats. +order=serial
    // or +order=shuffled picks one for every job; by default about one job in three is shuffled.
    if (!$value$plusargs("order=%s", order)) begin
      order = "mixed";
    end
    if (order != "serial" && order != "shuffled" && order != "mixed") begin
      $display("BENCH FAIL: unknown order %s", order);
      $finish;
    end
    if (!$value$plusargs("latency=%d", fixed_latency)) begin
      fixed_latency = -1;
    end
    debug = $test$plusargs("debug");
    if (!$value$plusargs("case=%s", only)) begin
      only = "";
    end
    if (fixed_latency >= 0) begin
      ready_percent = 100;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    fd = $fopen({folder, "/list.txt"}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: no case list in %s", folder);
      $finish;
    end
    while ($fgets(list, fd) != 0) begin
      code = $sscanf(list, "%s", name);
      if (code == 1 && name.substr(0, 0) != "#" && (only == "" || only == name)) begin
        run_case(name, folder, order == "shuffled" || (order == "mixed" && $urandom_range(2) == 0));
      end
    end
    $fclose(fd);
    if (errors == 0 && boundaries > 0) begin
      $display("BENCH PASS (%0d boundaries, %0d cycles)", boundaries, cycle);
    end else begin
      $display("BENCH FAIL (%0d errors, %0d boundaries)", errors, boundaries);
    end
    $finish;
  end

endmodule
