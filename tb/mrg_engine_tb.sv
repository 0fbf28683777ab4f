// Self-checking top-level testbench of the merge engine, driven by the cases of the reference model.
`timescale 1ns / 1ps

module mrg_engine_tb;

  // CASE WORDS
  localparam int CASE_WORDS = 16384;
  localparam logic [7:0] OP_JOB = 8'h01;
  localparam logic [7:0] OP_RUN = 8'h02;
  localparam logic [7:0] OP_SPAN = 8'h03;
  localparam logic [7:0] OP_RECORD = 8'h04;
  localparam logic [7:0] OP_SEGMENT = 8'h05;
  localparam logic [7:0] OP_PIECE = 8'h06;
  localparam logic [7:0] OP_WEAVE = 8'h07;
  localparam logic [7:0] OP_ERROR = 8'h08;
  localparam logic [7:0] OP_END = 8'h0F;

  // SIZES
  localparam int RUNS = 8;                     // runs in the register map, of which fan_in are built
  localparam int LANES = 4;
  localparam int PORTS = 2;
  localparam int ROUND_RECORDS = 16384;
  localparam int MAX_RUN_RECORDS = 16384;
  localparam int SEGMENT_SLOTS = 16;           // rounds whose end cycles are kept per stream

  // REGISTER ADDRESSES
  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RUN_COUNT = 8'h02;
  localparam logic [7:0] ERROR_ADDR_LOW = 8'h03;
  localparam logic [7:0] ERROR_ADDR_HIGH = 8'h04;
  localparam logic [7:0] RUN_BASE_LOW = 8'h10;
  localparam logic [7:0] RUN_BASE_HIGH = 8'h11;
  localparam logic [7:0] RUN_LENGTH = 8'h12;
  localparam logic [7:0] FENCE_LOW = 8'h13;
  localparam logic [7:0] FENCE_HIGH = 8'h14;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int READ_ERROR = 2;
  localparam int SEARCH_ERROR = 3;

  localparam int CSR_TIMEOUT = 5000;           // reg_clk cycles for one handshake phase
  localparam real DISJOINT_BOUND = 0.157;
  localparam real WORKLOAD_BOUND = 3.4;        // input records per cycle over the middle rounds

  typedef struct packed {
    logic [255:0] data;
    logic last;
    logic empty;
    logic [2:0] run;
    logic [15:0] position;
    logic [15:0] round_index;
  } expected_t;

  typedef struct packed {
    logic [39:0] address;
    logic [5:0] id;
    logic [63:0] due;
  } request_t;

  // CLOCKS AND RESETS
  real clock_period_ns;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;
  logic test_mode;
  logic [63:0] cycle;

  initial begin
    real next_edge;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 1.111;
    end
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + clock_period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // The register clock starts off phase so that its edges never line up with clk.
  initial begin
    reg_clk = 1'b0;
    #3.7;
    forever begin
      #5.0;
      reg_clk = ~reg_clk;
    end
  end

  initial cycle = '0;
  always @(posedge clk) cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic csr_req;
  logic csr_ack;
  logic csr_write;
  logic [7:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [31:0] csr_rdata;
  logic [7:0] scan_out;

  logic arvalid [PORTS];
  logic [39:0] araddr [PORTS];
  logic [7:0] arlen [PORTS];
  logic [2:0] arsize [PORTS];
  logic [1:0] arburst [PORTS];
  logic [5:0] arid [PORTS];
  logic rready [PORTS];
  logic slave_arready [PORTS];
  logic slave_rvalid [PORTS];
  logic [511:0] slave_rdata [PORTS];
  logic [5:0] slave_rid [PORTS];
  logic [1:0] slave_rresp [PORTS];

  logic rec_valid [LANES];
  logic [255:0] rec_data [LANES];
  logic rec_last [LANES];
  logic rec_empty [LANES];
  logic sink_ready [LANES];

  mrg_engine dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata),
    .axi0_arvalid   (arvalid[0]),
    .axi0_arready   (slave_arready[0]),
    .axi0_araddr    (araddr[0]),
    .axi0_arlen     (arlen[0]),
    .axi0_arsize    (arsize[0]),
    .axi0_arburst   (arburst[0]),
    .axi0_arid      (arid[0]),
    .axi0_rvalid    (slave_rvalid[0]),
    .axi0_rready    (rready[0]),
    .axi0_rdata     (slave_rdata[0]),
    .axi0_rid       (slave_rid[0]),
    .axi0_rresp     (slave_rresp[0]),
    .axi0_rlast     (1'b1),
    .axi1_arvalid   (arvalid[1]),
    .axi1_arready   (slave_arready[1]),
    .axi1_araddr    (araddr[1]),
    .axi1_arlen     (arlen[1]),
    .axi1_arsize    (arsize[1]),
    .axi1_arburst   (arburst[1]),
    .axi1_arid      (arid[1]),
    .axi1_rvalid    (slave_rvalid[1]),
    .axi1_rready    (rready[1]),
    .axi1_rdata     (slave_rdata[1]),
    .axi1_rid       (slave_rid[1]),
    .axi1_rresp     (slave_rresp[1]),
    .axi1_rlast     (1'b1),
    .rec0_valid     (rec_valid[0]),
    .rec0_ready     (sink_ready[0]),
    .rec0_data      (rec_data[0]),
    .rec0_last      (rec_last[0]),
    .rec0_empty     (rec_empty[0]),
    .rec1_valid     (rec_valid[1]),
    .rec1_ready     (sink_ready[1]),
    .rec1_data      (rec_data[1]),
    .rec1_last      (rec_last[1]),
    .rec1_empty     (rec_empty[1]),
    .rec2_valid     (rec_valid[2]),
    .rec2_ready     (sink_ready[2]),
    .rec2_data      (rec_data[2]),
    .rec2_last      (rec_last[2]),
    .rec2_empty     (rec_empty[2]),
    .rec3_valid     (rec_valid[3]),
    .rec3_ready     (sink_ready[3]),
    .rec3_data      (rec_data[3]),
    .rec3_last      (rec_last[3]),
    .rec3_empty     (rec_empty[3])
  );

  // The case files carry the model's run count, which must be the package's FAN_IN.
  int fan_in;

  // ERRORS AND VERDICT
  string test_name;
  int seed;
  int error_count;
  string first_error;
  logic [63:0] watchdog_cycles;
  int failure_countdown;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= 20) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, test_name, message);
    end
  endfunction

  // A failing run goes on for a short while so that related mismatches are printed too.
  always @(posedge clk) begin
    if (cycle >= watchdog_cycles && error_count == 0) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", cycle));
      failure_countdown = 0;
    end
    if (error_count > 0) begin
      if (failure_countdown == 0) begin
        $display("BENCH FAIL %s: %s (%0d errors)", test_name, first_error, error_count);
        $fatal(1, "%s", first_error);
      end
      failure_countdown--;
    end
  end

  // RANDOM NUMBERS
  function automatic logic [63:0] xorshift(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic bit chance(input logic [63:0] random, input int percent);
    return int'(random[40:31] % 100) < percent;
  endfunction

  // RECORD FIELDS
  function automatic logic [127:0] record_key(input logic [255:0] record);
    logic [127:0] key;
    for (int i = 0; i < 16; i++) begin
      key[127 - 8 * i -: 8] = record[8 * i +: 8];
    end
    return key;
  endfunction

  function automatic logic [255:0] make_record(input logic [127:0] key, input logic [55:0] sequence_number,
                                               input logic [7:0] record_type, input logic [63:0] value);
    logic [255:0] record;
    for (int i = 0; i < 16; i++) begin
      record[8 * i +: 8] = key[127 - 8 * i -: 8];
    end
    record[183:128] = sequence_number;
    record[191:184] = record_type;
    record[255:192] = value;
    return record;
  endfunction

  function automatic string describe(input logic [255:0] record);
    string text;
    text = $sformatf("key %032h sequence %014h type %02h value %016h", record_key(record), record[183:128],
                     record[191:184], record[255:192]);
    if (record[231:224] == 8'hA5) begin
      text = {text, $sformatf(" (job %0d run %0d position %0d)", record[255:240], record[234:232], record[223:192])};
    end
    return text;
  endfunction

  // SPARSE MEMORY
  logic [511:0] memory [longint unsigned];

  // Beats never written return a pattern of their own address, so that a stray read is not mistaken for data.
  function automatic logic [511:0] beat_at(input logic [39:0] address);
    longint unsigned index;
    index = longint'(address >> 6);
    if (memory.exists(index)) begin
      return memory[index];
    end
    return {16{address[37:6] ^ 32'h5A3C_96E1}};
  endfunction

  function automatic void store_record(input logic [39:0] address, input logic [255:0] record);
    logic [511:0] beat;
    beat = beat_at(address);
    beat[256 * address[5] +: 256] = record;
    memory[longint'(address >> 6)] = beat;
  endfunction

  function automatic void store_fence(input logic [39:0] address, input logic [127:0] key_field);
    logic [511:0] beat;
    beat = beat_at(address);
    beat[128 * address[5:4] +: 128] = key_field;
    memory[longint'(address >> 6)] = beat;
  endfunction

  function automatic logic [255:0] record_at(input logic [39:0] base, input int position);
    logic [39:0] address;
    logic [511:0] beat;
    address = base + 40'(32 * position);
    beat = beat_at(address);
    return beat[256 * address[5] +: 256];
  endfunction

  // CASE LOADING
  logic [383:0] case_words [CASE_WORDS];
  string case_directory;

  logic [39:0] staged_base [RUNS];
  logic [39:0] staged_fence [RUNS];
  logic [15:0] staged_length [RUNS];
  int staged_stored [RUNS];
  logic [3:0] staged_run_count;
  int staged_rounds;
  int staged_total;
  int staged_tag;
  logic staged_checkable;
  expected_t staged [LANES][$];

  // A run can go on to the jobs of a second case file, since sign-off takes at most twelve runs.
  task automatic read_cases(input string name);
    string case_file;
    case_file = $sformatf("%s/%s.hex", case_directory, name);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '0;
    end
    $readmemh(case_file, case_words);
    fan_in = int'(case_words[0][75:72]);
    if (case_words[0][7:0] != OP_JOB) begin
      report_error($sformatf("no case in %s", case_file));
    end else if (fan_in != mrg_pkg::FAN_IN) begin
      report_error($sformatf("%s is written for %0d runs, the design has FAN_IN = %0d", case_file, fan_in, mrg_pkg::FAN_IN));
    end
  endtask

  function automatic int find_job(input int job_index);
    int found;
    found = 0;
    for (int i = 0; i < CASE_WORDS; i++) begin
      if (case_words[i][7:0] == OP_JOB) begin
        if (found == job_index) begin
          return i;
        end
        found++;
      end
    end
    return -1;
  endfunction

  function automatic void close_segment(input int stream, input int count, input int pushed, input int round_index);
    expected_t item;
    if (stream < 0) begin
      return;
    end
    if (!staged_checkable) begin
      item = '0;
      item.last = 1'b1;
      item.round_index = 16'(round_index);
      staged[stream].push_back(item);
      return;
    end
    if (pushed != count) begin
      report_error($sformatf("case file: stream %0d round %0d lists %0d records, header says %0d", stream,
                             round_index, pushed, count));
    end
    if (pushed == 0) begin
      item = '0;
      item.last = 1'b1;
      item.empty = 1'b1;
      item.round_index = 16'(round_index);
      staged[stream].push_back(item);
    end else begin
      item = staged[stream].pop_back();
      item.last = 1'b1;
      staged[stream].push_back(item);
    end
  endfunction

  function automatic void stage_record(input int stream, input int run, input int position, input int round_index);
    expected_t item;
    item = '0;
    item.data = record_at(staged_base[run], position);
    item.run = 3'(run);
    item.position = 16'(position);
    item.round_index = 16'(round_index);
    staged[stream].push_back(item);
  endfunction

  // Expands one job of the case file into memory, fence tables, job registers and expected segments.
  function automatic void load_job(input int job_index);
    int index;
    int stream;
    int count;
    int pushed;
    int round_index;
    logic [383:0] word;
    logic [7:0] op;
    int field_a;
    int field_b;

    index = find_job(job_index);
    if (index < 0) begin
      report_error($sformatf("case file has no job %0d", job_index));
      return;
    end
    word = case_words[index];
    staged_tag = int'(word[15:8]);
    staged_rounds = int'(word[31:16]);
    staged_total = int'(word[63:32]);
    staged_run_count = word[67:64];
    staged_checkable = word[68];
    fan_in = int'(word[75:72]);
    for (int run = 0; run < RUNS; run++) begin
      staged_base[run] = '0;
      staged_fence[run] = '0;
      staged_length[run] = '0;
      staged_stored[run] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      staged[lane].delete();
    end

    stream = -1;
    count = 0;
    pushed = 0;
    round_index = 0;
    for (index = index + 1; index < CASE_WORDS; index++) begin
      word = case_words[index];
      op = word[7:0];
      field_a = int'(word[15:8]);
      field_b = int'(word[31:16]);
      if (op == OP_END || op == 8'h00 || op == OP_JOB) begin
        break;
      end
      case (op)
        OP_RUN: begin
          staged_base[field_a % RUNS] = word[71:32];
          staged_fence[field_a % RUNS] = word[111:72];
          staged_length[field_a % RUNS] = word[127:112];
        end
        OP_SPAN: begin
          logic [127:0] key;
          logic [55:0] sequence_number;
          int run;
          key = word[159:32];
          sequence_number = word[343:288];
          run = field_a % RUNS;
          for (int i = 0; i < field_b; i++) begin
            store_record(staged_base[run] + 40'(32 * staged_stored[run]),
                         make_record(key, sequence_number, word[367:360],
                                     {16'(staged_tag), 8'(run), 8'hA5, 32'(staged_stored[run])}));
            staged_stored[run]++;
            key = key + word[287:160];
            sequence_number = sequence_number - 56'(word[359:344]);
          end
        end
        OP_RECORD: begin
          int run;
          run = field_a % RUNS;
          store_record(staged_base[run] + 40'(32 * staged_stored[run]), word[287:32]);
          staged_stored[run]++;
        end
        OP_ERROR: begin
          error_kind[longint'((staged_base[field_a % RUNS] >> 6) + 40'(word[47:32]))] = 2'(field_b);
        end
        OP_SEGMENT: begin
          close_segment(stream, count, pushed, round_index);
          stream = field_a % LANES;
          round_index = field_b;
          count = int'(word[47:32]);
          pushed = 0;
        end
        OP_PIECE: begin
          for (int i = 0; i < field_b; i++) begin
            stage_record(stream, field_a % RUNS, int'(word[47:32]) + i, round_index);
          end
          pushed += field_b;
        end
        OP_WEAVE: begin
          int runs;
          int step;
          runs = int'(word[39:32]);
          for (int i = 0; i < field_b; i++) begin
            step = int'(word[47:40]) + i;
            stage_record(stream, field_a + step % runs, int'(word[48 + 16 * (step % runs) +: 16]) + step / runs,
                         round_index);
          end
          pushed += field_b;
        end
        default: report_error($sformatf("case file: unknown op %0h in word %0d", op, index));
      endcase
    end
    close_segment(stream, count, pushed, round_index);

    // Fence b of a run is the key of its record 64b.
    for (int run = 0; run < RUNS; run++) begin
      for (int block = 0; 64 * block < staged_stored[run]; block++) begin
        logic [255:0] record;
        record = record_at(staged_base[run], 64 * block);
        store_fence(staged_fence[run] + 40'(16 * block), record[127:0]);
      end
    end
  endfunction

  logic loader_request;
  int loader_job;

  initial begin
    #1;
    forever begin
      wait (loader_request);
      load_job(loader_job);
      loader_request = 1'b0;
    end
  end

  task automatic stage_job(input int job_index);
    loader_job = job_index;
    loader_request = 1'b1;
    wait (!loader_request);
  endtask

  // ACTIVE JOB
  expected_t expected [LANES][$];
  logic job_armed;
  logic check_content;
  int job_rounds;
  int job_total;
  logic [39:0] job_base [RUNS];
  logic [39:0] job_fence [RUNS];
  int job_length [RUNS];
  int segments_seen [LANES];
  int records_seen [LANES];
  logic [63:0] first_transfer_cycle [LANES];
  logic [63:0] last_transfer_cycle [LANES];
  logic [63:0] segment_end_cycle [LANES][SEGMENT_SLOTS];

  function automatic void arm_job(input bit content);
    int run_count;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      foreach (staged[lane][i]) begin
        if (content || staged[lane][i].last) begin
          expected[lane].push_back(staged[lane][i]);
        end
      end
      segments_seen[lane] = 0;
      records_seen[lane] = 0;
      first_transfer_cycle[lane] = '0;
      last_transfer_cycle[lane] = '0;
      for (int slot = 0; slot < SEGMENT_SLOTS; slot++) begin
        segment_end_cycle[lane][slot] = '0;
      end
    end
    run_count = int'(staged_run_count) > fan_in ? fan_in : int'(staged_run_count);
    for (int run = 0; run < RUNS; run++) begin
      job_base[run] = staged_base[run];
      job_fence[run] = staged_fence[run];
      job_length[run] = run < run_count ? int'(staged_length[run][14:0]) : 0;
      if (job_length[run] > MAX_RUN_RECORDS) begin
        job_length[run] = MAX_RUN_RECORDS;
      end
    end
    job_rounds = staged_rounds;
    job_total = staged_total;
    check_content = content && staged_checkable;
    job_armed = 1'b1;
  endfunction

  function automatic void abandon_job();
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
    end
    job_armed = 1'b0;
  endfunction

  // READ SLAVES
  int read_latency;
  int latency_jitter;
  bit reorder;
  bit jitter_in_order;                         // jitter also applies to in-order returns
  int arready_percent;
  int gap_percent;
  logic [1:0] error_kind [longint unsigned];   // 1: SLVERR with data, 2: SLVERR with zero data, 3: DECERR with data

  request_t pending [PORTS][$];
  logic [63:0] slave_random [PORTS];
  logic ar_stalled [PORTS];
  logic [58:0] ar_stalled_request [PORTS];
  int requests_taken;
  int stray_reads;
  int error_responses;
  logic [39:0] first_error_address;
  logic [39:0] other_error_address;            // second candidate when both ports return an error in one cycle
  logic [39:0] response_address [PORTS];
  int errors_before;

  function automatic bit in_job_tables(input logic [39:0] address);
    for (int run = 0; run < RUNS; run++) begin
      if (job_length[run] > 0) begin
        if (address >= job_base[run] && address < job_base[run] + 40'(64 * ((job_length[run] + 1) / 2))) begin
          return 1'b1;
        end
        if (address >= job_fence[run] && address < job_fence[run] + 40'(64 * ((job_length[run] + 255) / 256))) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic int pick_response(input int port);
    logic [63:0] ids_seen;
    int eligible [$];
    int scan;
    int pick;
    if (pending[port].size() == 0 || chance(xorshift(slave_random[port]), gap_percent)) begin
      return -1;
    end
    if (!reorder) begin
      return pending[port][0].due <= cycle ? 0 : -1;
    end
    ids_seen = '0;
    scan = pending[port].size() < 32 ? pending[port].size() : 32;
    for (int i = 0; i < scan; i++) begin
      if (!ids_seen[pending[port][i].id] && pending[port][i].due <= cycle) begin
        eligible.push_back(i);
      end
      ids_seen[pending[port][i].id] = 1'b1;
    end
    if (eligible.size() == 0) begin
      return -1;
    end
    pick = int'(slave_random[port][47:32]) % eligible.size();
    return eligible[pick];
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        pending[port].delete();
        slave_rvalid[port] <= 1'b0;
        slave_arready[port] <= 1'b0;
        ar_stalled[port] = 1'b0;
      end
    end else begin
      errors_before = error_responses;
      for (int port = 0; port < PORTS; port++) begin
        int chosen;
        logic [63:0] jitter;
        bit response_taken;

        // Address channel
        if (ar_stalled[port]) begin
          if (!arvalid[port]) begin
            report_error($sformatf("port %0d: arvalid fell before arready", port));
          end else if ({araddr[port], arid[port], arlen[port], arsize[port], arburst[port]} != ar_stalled_request[port]) begin
            report_error($sformatf("port %0d: request changed while waiting for arready", port));
          end
        end
        if (arvalid[port]) begin
          if (arlen[port] != 8'd0 || arsize[port] != 3'd6 || arburst[port] != 2'd1 || araddr[port][5:0] != 6'd0) begin
            report_error($sformatf("port %0d: request address %010h length %0d size %0d burst %0d is not one aligned 64-byte beat",
                                   port, araddr[port], arlen[port], arsize[port], arburst[port]));
          end
        end
        if (arvalid[port] && slave_arready[port]) begin
          jitter = (reorder || jitter_in_order) && latency_jitter > 0 ? 64'(slave_random[port][30:0] % latency_jitter) : 64'd0;
          pending[port].push_back('{address: araddr[port], id: arid[port], due: cycle + 64'(read_latency) + jitter});
          requests_taken++;
          if (!in_job_tables(araddr[port])) begin
            stray_reads++;
          end
        end
        ar_stalled[port] = arvalid[port] && !slave_arready[port];
        ar_stalled_request[port] = {araddr[port], arid[port], arlen[port], arsize[port], arburst[port]};

        // Response channel
        response_taken = slave_rvalid[port] && rready[port];
        if (response_taken && slave_rresp[port] != 2'b00) begin
          if (errors_before == 0 && error_responses == 0) begin
            first_error_address = response_address[port];
            other_error_address = response_address[port];
          end else if (errors_before == 0) begin
            other_error_address = response_address[port];
          end
          error_responses++;
        end
        if (!slave_rvalid[port] || response_taken) begin
          chosen = pick_response(port);
          if (chosen >= 0) begin
            request_t request;
            longint unsigned beat_index;
            request = pending[port][chosen];
            pending[port].delete(chosen);
            beat_index = longint'(request.address >> 6);
            slave_rvalid[port] <= 1'b1;
            slave_rid[port] <= request.id;
            slave_rresp[port] <= 2'b00;
            slave_rdata[port] <= beat_at(request.address);
            response_address[port] = request.address;
            if (error_kind.exists(beat_index)) begin
              slave_rresp[port] <= error_kind[beat_index] == 2'd3 ? 2'b11 : 2'b10;
              if (error_kind[beat_index] == 2'd2) begin
                slave_rdata[port] <= '0;
              end
            end
          end else begin
            slave_rvalid[port] <= 1'b0;
          end
        end
        slave_arready[port] <= chance(slave_random[port], arready_percent);
        slave_random[port] = xorshift(xorshift(slave_random[port]));
      end
    end
  end

  function automatic bit slaves_idle();
    return pending[0].size() == 0 && pending[1].size() == 0 && !slave_rvalid[0] && !slave_rvalid[1];
  endfunction

  // STREAM SINKS
  int ready_percent;
  bit bursty;
  bit held [LANES];                            // ready held low by the test
  logic [63:0] sink_random [LANES];
  int stall_cycles [LANES];
  logic stream_stalled [LANES];
  logic [257:0] stalled_transfer [LANES];
  int transfers_total;

  function automatic void take_transfer(input int lane);
    expected_t item;
    logic [255:0] data;
    data = rec_data[lane];
    transfers_total++;
    if (rec_empty[lane] && (!rec_last[lane] || data != '0)) begin
      report_error($sformatf("stream %0d: empty transfer with last %0d and data %064h", lane, rec_last[lane], data));
    end
    if (!job_armed || expected[lane].size() == 0) begin
      report_error($sformatf("stream %0d: transfer after its %0d segments: last %0d empty %0d %s", lane,
                             segments_seen[lane], rec_last[lane], rec_empty[lane], describe(data)));
      return;
    end
    if (!rec_empty[lane]) begin
      if (records_seen[lane] == 0) begin
        first_transfer_cycle[lane] = cycle;
      end
      last_transfer_cycle[lane] = cycle;
      records_seen[lane]++;
    end
    if (check_content) begin
      item = expected[lane].pop_front();
      if (item.empty) begin
        if (!rec_empty[lane] || !rec_last[lane]) begin
          report_error($sformatf("stream %0d round %0d: expected an empty segment, seen last %0d empty %0d %s", lane,
                                 item.round_index, rec_last[lane], rec_empty[lane], describe(data)));
        end
      end else if (data != item.data || rec_last[lane] != item.last || rec_empty[lane]) begin
        report_error($sformatf("stream %0d round %0d: expected run %0d position %0d last %0d %s, seen last %0d empty %0d %s",
                               lane, item.round_index, item.run, item.position, item.last, describe(item.data),
                               rec_last[lane], rec_empty[lane], describe(data)));
      end
    end else if (rec_last[lane]) begin
      item = expected[lane].pop_front();
    end
    if (rec_last[lane]) begin
      if (segments_seen[lane] < SEGMENT_SLOTS) begin
        segment_end_cycle[lane][segments_seen[lane]] = cycle;
      end
      segments_seen[lane]++;
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        sink_ready[lane] <= 1'b0;
        stream_stalled[lane] = 1'b0;
        stall_cycles[lane] = 0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (stream_stalled[lane]) begin
          if (!rec_valid[lane]) begin
            report_error($sformatf("stream %0d: valid fell before the transfer", lane));
          end else if ({rec_data[lane], rec_last[lane], rec_empty[lane]} != stalled_transfer[lane]) begin
            report_error($sformatf("stream %0d: data, last or empty changed while waiting for ready", lane));
          end
        end
        if (rec_valid[lane] && sink_ready[lane]) begin
          take_transfer(lane);
        end
        stream_stalled[lane] = rec_valid[lane] && !sink_ready[lane];
        stalled_transfer[lane] = {rec_data[lane], rec_last[lane], rec_empty[lane]};

        if (stall_cycles[lane] > 0) begin
          stall_cycles[lane]--;
        end else if (bursty && chance(xorshift(sink_random[lane]), 1)) begin
          stall_cycles[lane] = int'(sink_random[lane][5:0]) * 2;
        end
        sink_ready[lane] <= !held[lane] && stall_cycles[lane] == 0 && chance(sink_random[lane], ready_percent);
        sink_random[lane] = xorshift(xorshift(sink_random[lane]));
      end
    end
  end

  // RESET MONITORS
  int core_reset_edges;
  int register_reset_edges;
  bit register_port_checked;
  logic previous_ack;
  logic previous_req;

  // Outputs are judged from the second rising edge in reset, once the reset has acted on the registers. At power-on
  // the reset input has no falling edge, so the synchronisers need one edge more and the check starts later.
  bit core_released_once;
  bit register_released_once;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges >= (core_released_once ? 1 : 4)) begin
        for (int port = 0; port < PORTS; port++) begin
          if (arvalid[port] || rready[port]) begin
            report_error($sformatf("port %0d: arvalid %0d rready %0d while rst_n is low", port, arvalid[port], rready[port]));
          end
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (rec_valid[lane]) begin
            report_error($sformatf("stream %0d: valid while rst_n is low", lane));
          end
        end
      end
      core_reset_edges++;
    end else begin
      core_reset_edges = 0;
      core_released_once = 1'b1;
    end
  end

  // One-edge core resets
  // The monitor above needs a second edge in reset, so after a pulse over one edge the outputs are watched here
  // instead, from the release until the next START is raised. It also marks the first read and the first
  // bracketing-block read of a job.
  logic watch_after_pulse;
  string pulse_name;
  int pulse_edges;
  logic [63:0] pulse_edge;
  logic [63:0] first_read_cycle;
  logic [63:0] first_bracket_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      pulse_edges++;
      pulse_edge = cycle;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (arvalid[port]) begin
          if (first_read_cycle == '1) begin
            first_read_cycle = cycle;
          end
          if (arid[port][5:2] == 4'b0100 && first_bracket_cycle == '1) begin
            first_bracket_cycle = cycle;
          end
          if (watch_after_pulse) begin
            report_error($sformatf("%s: port %0d read arid %02h araddr %010h %0d cycles after the edge in reset, before any START",
                                   pulse_name, port, arid[port], araddr[port], cycle - pulse_edge));
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (watch_after_pulse && rec_valid[lane]) begin
          report_error($sformatf("%s: stream %0d valid %0d cycles after the edge in reset, before any START", pulse_name,
                                 lane, cycle - pulse_edge));
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (register_reset_edges >= (register_released_once ? 1 : 4) && csr_ack) begin
        report_error("csr_ack high while reg_rst_n is low");
      end
      register_reset_edges++;
      if (register_reset_edges >= 3) begin
        register_port_checked = 1'b1;
      end
    end else begin
      register_reset_edges = 0;
      register_released_once = 1'b1;
      if (register_port_checked) begin
        if (!csr_ack && csr_rdata != '0) begin
          report_error($sformatf("csr_rdata %08h while csr_ack is low", csr_rdata));
        end
        if (csr_ack && !previous_ack && !previous_req) begin
          report_error("csr_ack rose without a request seen in an earlier cycle");
        end
        if (!csr_ack && previous_ack && previous_req) begin
          report_error("csr_ack fell while csr_req was high");
        end
      end
    end
    previous_ack = csr_ack;
    previous_req = csr_req;
  end

  // REGISTER HOST
  // Every access goes through this one process, which keeps the handshake code in one place.
  logic host_request;
  logic host_write;
  logic [7:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_value;
  bit host_immediate;

  initial begin
    int waited;
    #1;
    forever begin
      wait (host_request);
      if (!host_immediate) begin
        @(negedge reg_clk);
      end
      csr_write = host_write;
      csr_addr = host_address;
      csr_wdata = host_data;
      csr_req = 1'b1;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (!csr_ack && waited < CSR_TIMEOUT);
      host_value = csr_rdata;
      if (!csr_ack) begin
        report_error($sformatf("no csr_ack for the %s of address %02h", host_write ? "write" : "read", host_address));
        host_value = 'x;
      end
      csr_req = 1'b0;
      waited = 0;
      do begin
        @(negedge reg_clk);
        waited++;
      end while (csr_ack && waited < CSR_TIMEOUT);
      if (csr_ack) begin
        report_error($sformatf("csr_ack stuck high after access to address %02h", host_address));
      end
      host_request = 1'b0;
    end
  end

  task automatic csr_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit immediate = 1'b0);
    host_write = write;
    host_address = address;
    host_data = data;
    host_immediate = immediate;
    host_request = 1'b1;
    wait (!host_request);
    value = host_value;
    if (!write && address == STATUS && value[BUSY] === 1'b1 && value[DONE] === 1'b1) begin
      report_error($sformatf("STATUS reads %08h, with BUSY and DONE both set", value));
    end
  endtask

  task automatic csr_write_word(input logic [7:0] address, input logic [31:0] data, input bit immediate = 1'b0);
    logic [31:0] ignored;
    csr_access(1'b1, address, data, ignored, immediate);
  endtask

  task automatic csr_read_word(input logic [7:0] address, output logic [31:0] value, input bit immediate = 1'b0);
    csr_access(1'b0, address, '0, value, immediate);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected_value, input string context_text);
    logic [31:0] value;
    csr_read_word(address, value);
    if (value !== expected_value) begin
      report_error($sformatf("%s: register %02h reads %08h, expected %08h", context_text, address, value, expected_value));
    end
  endtask

  // JOB CONTROL
  logic [63:0] job_start_cycle;
  logic [63:0] job_end_cycle;
  int requests_at_end;
  int transfers_at_end;

  task automatic write_job_registers();
    csr_write_word(RUN_COUNT, 32'(staged_run_count));
    for (int run = 0; run < RUNS; run++) begin
      csr_write_word(RUN_BASE_LOW + 8'(8 * run), staged_base[run][31:0]);
      csr_write_word(RUN_BASE_HIGH + 8'(8 * run), 32'(staged_base[run][39:32]));
      csr_write_word(RUN_LENGTH + 8'(8 * run), 32'(staged_length[run]));
      csr_write_word(FENCE_LOW + 8'(8 * run), staged_fence[run][31:0]);
      csr_write_word(FENCE_HIGH + 8'(8 * run), 32'(staged_fence[run][39:32]));
    end
  endtask

  task automatic start_job(input bit content = 1'b1, input bit immediate = 1'b0);
    arm_job(content);
    error_responses = 0;
    first_error_address = '0;
    other_error_address = '0;
    stray_reads = 0;
    csr_write_word(CONTROL, 32'h1, immediate);
    job_start_cycle = cycle;
  endtask

  task automatic wait_job_end(input string name);
    logic [31:0] status;
    logic [63:0] limit;
    limit = cycle + 64'(60000 + 40 * job_total);
    do begin
      csr_read_word(STATUS, status);
    end while (status[BUSY] && cycle < limit && error_count == 0);
    job_end_cycle = cycle;
    requests_at_end = requests_taken;
    transfers_at_end = transfers_total;
    if (status[BUSY]) begin
      report_error($sformatf("%s: BUSY still set after %0d cycles", name, cycle - job_start_cycle));
      return;
    end
    if (!status[DONE]) begin
      report_error($sformatf("%s: BUSY fell without DONE (status %08h)", name, status));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (segments_seen[lane] != job_rounds || expected[lane].size() != 0) begin
        report_error($sformatf("%s: stream %0d carried %0d of %0d segments when DONE was read, %0d transfers missing",
                               name, lane, segments_seen[lane], job_rounds, expected[lane].size()));
      end
    end
    if (!slaves_idle()) begin
      report_error($sformatf("%s: reads still outstanding when DONE was read (%0d and %0d)", name,
                             pending[0].size() + int'(slave_rvalid[0]), pending[1].size() + int'(slave_rvalid[1])));
    end
  endtask

  // Checks the error bits and the error address after the job's end.
  task automatic check_errors(input string name, input int read_error, input int search_error);
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    logic [39:0] address;
    csr_read_word(STATUS, status);
    if (int'(status[READ_ERROR]) != read_error) begin
      report_error($sformatf("%s: READ_ERROR is %0d, expected %0d", name, status[READ_ERROR], read_error));
    end
    if (search_error >= 0 && int'(status[SEARCH_ERROR]) != search_error) begin
      report_error($sformatf("%s: SEARCH_ERROR is %0d, expected %0d", name, status[SEARCH_ERROR], search_error));
    end
    if (status[31:4] != '0) begin
      report_error($sformatf("%s: STATUS reads %08h", name, status));
    end
    csr_read_word(ERROR_ADDR_LOW, low);
    csr_read_word(ERROR_ADDR_HIGH, high);
    address = {high[7:0], low};
    if (high[31:8] != '0 || (address != first_error_address && address != other_error_address)) begin
      report_error($sformatf("%s: error address %02h_%08h, expected %010h (first failing read of %0d)", name, high, low,
                             first_error_address, error_responses));
    end
    if (read_error != 0 && error_responses == 0) begin
      report_error($sformatf("%s: no error response reached the block", name));
    end
  endtask

  // After the end, no further request or transfer may appear.
  task automatic check_quiet(input string name, input int cycles);
    repeat (cycles) @(posedge clk);
    if (requests_taken != requests_at_end) begin
      report_error($sformatf("%s: %0d reads issued after the job ended", name, requests_taken - requests_at_end));
    end
    if (transfers_total != transfers_at_end) begin
      report_error($sformatf("%s: %0d transfers after the job ended", name, transfers_total - transfers_at_end));
    end
    if (stray_reads != 0) begin
      $display("NOTE %s: %0d reads outside the job's record and fence beats", name, stray_reads);
    end
    job_armed = 1'b0;
    $display("job %s: %0d records, %0d rounds, %0d cycles", name, job_total, job_rounds, job_end_cycle - job_start_cycle);
  endtask

  task automatic run_job(input int job_index, input string name, input int read_error = 0, input int search_error = 0,
                         input bit content = 1'b1);
    stage_job(job_index);
    write_job_registers();
    start_job(content);
    wait_job_end(name);
    check_errors(name, read_error, search_error);
    check_quiet(name, 100);
  endtask

  task automatic wait_records(input int count);
    int total;
    logic [63:0] limit;
    limit = cycle + 64'd200000;
    do begin
      @(posedge clk);
      total = records_seen[0] + records_seen[1] + records_seen[2] + records_seen[3];
    end while (total < count && cycle < limit);
    if (total < count) begin
      report_error($sformatf("only %0d records seen, waited for %0d", total, count));
    end
  endtask

  // +latency=, +arready= and +ready= override the settings of every job when searching for faults by hand.
  int forced_latency;
  int forced_arready;
  int forced_ready;

  task automatic configure(input int latency, input int jitter, input bit reordered, input int arready,
                           input int gaps, input int ready, input bit stalls, input bit ordered_jitter = 1'b0);
    read_latency = forced_latency >= 0 ? forced_latency : latency;
    latency_jitter = jitter;
    reorder = reordered;
    jitter_in_order = ordered_jitter;
    arready_percent = forced_arready >= 0 ? forced_arready : arready;
    gap_percent = gaps;
    ready_percent = forced_ready >= 0 ? forced_ready : ready;
    bursty = stalls;
  endtask

  task automatic apply_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    #2.3;
    reg_rst_n = 1'b1;
    repeat (7) @(posedge clk);
    #0.4;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
  endtask

  // TESTS
  task automatic test_workload();
    real rate;
    logic [63:0] round_end [2];
    configure(400, 0, 1'b0, 100, 0, 100, 1'b0);
    run_job(0, "workload");
    for (int lane = 0; lane < LANES; lane++) begin
      if (segments_seen[lane] != fan_in) begin
        return;
      end
    end

    // The window opens when round 0 has ended on every stream and closes when the last round but one has, so the
    // lanes are in steady state throughout it.
    for (int side = 0; side < 2; side++) begin
      round_end[side] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (segment_end_cycle[lane][side * (fan_in - 2)] > round_end[side]) begin
          round_end[side] = segment_end_cycle[lane][side * (fan_in - 2)];
        end
      end
    end
    for (int round_index = 0; round_index < fan_in; round_index++) begin
      logic [63:0] latest;
      latest = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (segment_end_cycle[lane][round_index] > latest) begin
          latest = segment_end_cycle[lane][round_index];
        end
      end
      $display("workload: round %0d ended on every stream %0d cycles after START", round_index, latest - job_start_cycle);
    end
    rate = real'((fan_in - 2) * ROUND_RECORDS) / real'(round_end[1] - round_end[0]);
    $display("FIGURE input_records_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", job_end_cycle - job_start_cycle);
    if (rate < WORKLOAD_BOUND) begin
      report_error($sformatf("workload: %0.3f input records per cycle over rounds 1 to %0d, below the stated %0.1f", rate,
                             fan_in - 2, WORKLOAD_BOUND));
    end
  endtask

  task automatic test_random();
    for (int job = 0; job < 2; job++) begin
      if (job == 0) begin
        configure(30 + 37 * (seed % 3), 60 * (seed % 2), seed > 2 && seed % 2 == 1, 70, 5, 60, 1'b1);
      end else begin
        configure(90, 0, 1'b0, 50, 0, 40, 1'b0);
      end
      run_job(job, job == 0 ? "random, multiple rounds" : "random, dense duplicates");
    end
  endtask

  task automatic test_directed();
    string names [12];
    names = '{"hidden blocks, set A", "hidden blocks, set B", "hidden blocks, mixed",
              "many versions over blocks and lane boundaries", "equal key and sequence on boundaries",
              "boundaries on block edges", "windows of one key's versions", "runs interleaved from staggered starts",
              "runs 0 and 1 empty after a job on every run", "fence counts at the end of short runs",
              "fence counts at the end of short runs, second layout", "versions one sequence bit apart"};
    configure(64, 0, 1'b0, 90, 0, 90, 1'b0);
    for (int job = 0; job < 7; job++) begin
      run_job(job, names[job]);
    end

    // At the workload's latency the lanes trail the search, so each lane enters its next range of a run straight
    // after the last beat of the range before. The case file marks the only failing beat, which opens lane 0's
    // range of run 6 in round 2, and its address must be reported.
    configure(400, 0, 1'b0, 100, 0, 100, 1'b0);
    stage_job(7);
    write_job_registers();
    start_job();
    wait_job_end(names[7]);
    check_errors(names[7], 1, 0);
    check_quiet(names[7], 100);

    // The job with runs 0 and 1 empty must directly follow one that used every run, so that state left by that job
    // is exercised.
    configure(64, 0, 1'b0, 90, 0, 90, 1'b0);
    for (int job = 8; job < 12; job++) begin
      run_job(job, names[job]);
    end
  endtask

  task automatic test_reorder();
    for (int job = 0; job < 2; job++) begin
      if (job == 0) begin
        configure(40, 200, 1'b1, 60, 25, 50, 1'b1);
      end else begin
        configure(100, 60, 1'b1, 80, 10, 70, 1'b0);
      end
      run_job(job, job == 0 ? "random with reordered returns" : "interleaved with reordered returns");
    end
    configure(60, 40, 1'b1, 90, 5, 90, 1'b0);
    for (int lane = 0; lane < LANES; lane++) begin
      run_held_job(2 + lane % 2, $sformatf("stream %0d held to the end", lane), LANES'(1) << lane);
    end
  endtask

  // The held streams wait from START until the others have carried all their segments and every read has returned,
  // and then drain their buffered records while the read ports are idle. DONE must wait for them.
  task automatic run_held_job(input int job_index, input string name, input logic [LANES-1:0] lanes_held,
                              input int bound = 60000);
    stage_job(job_index);
    write_job_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = lanes_held[lane];
    end
    start_job();
    fork
      begin
        logic [63:0] limit;
        int quiet;
        limit = cycle + 64'(bound);
        quiet = 0;
        while (quiet < 1000 && cycle < limit) begin
          bit others_done;
          @(posedge clk);
          others_done = 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            if (!held[lane] && segments_seen[lane] != job_rounds) begin
              others_done = 1'b0;
            end
          end
          quiet = others_done && slaves_idle() ? quiet + 1 : 0;
        end
        if (quiet < 1000) begin
          string counts;
          counts = "";
          for (int lane = 0; lane < LANES; lane++) begin
            counts = lane == 0 ? $sformatf("%0d", segments_seen[lane]) : $sformatf("%s, %0d", counts, segments_seen[lane]);
          end
          report_error($sformatf("%s: %0d cycles after START, streams 0 to 3 have carried %s of %0d segments and the free ones have not finished",
                                 name, cycle - job_start_cycle, counts, job_rounds));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          held[lane] = 1'b0;
        end
      end
    join_none
    wait_job_end(name);
    check_errors(name, 0, 0);
    check_quiet(name, 100);
  endtask

  task automatic mark_error(input int job_run, input logic [39:0] offset, input bit fence, input logic [1:0] kind);
    logic [39:0] address;
    address = (fence ? staged_fence[job_run] : staged_base[job_run]) + offset;
    error_kind[longint'(address >> 6)] = kind;
  endtask

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] value;
    configure(100, 0, 1'b0, 80, 0, 80, 1'b0);

    stage_job(0);
    mark_error(2, 40'(64 * 150), 1'b0, 2'd1);
    mark_error(5, 40'(64 * 400), 1'b0, 2'd3);
    mark_error(6, 40'(64 * 1), 1'b1, 2'd1);
    write_job_registers();
    start_job();
    wait_job_end("errors with data");
    check_errors("errors with data", 1, 0);
    check_quiet("errors with data", 100);

    stage_job(1);
    mark_error(3, 40'(64 * 200), 1'b0, 2'd2);
    write_job_registers();
    start_job(1'b0);
    wait_job_end("record beat with zero data");
    check_errors("record beat with zero data", 1, -1);
    check_quiet("record beat with zero data", 100);

    // Fences 8 to 11 of run 0 read as zero while run 0's true co-rank at the second boundary is 512.
    stage_job(2);
    mark_error(0, 40'(64 * 2), 1'b1, 2'd2);
    write_job_registers();
    start_job(1'b0);
    wait_job_end("fence beat with zero data");
    check_errors("fence beat with zero data", 1, 1);
    check_quiet("fence beat with zero data", 100);

    stage_job(3);
    write_job_registers();
    start_job();
    csr_read_word(STATUS, status);
    if (status[DONE] || status[READ_ERROR] || status[SEARCH_ERROR]) begin
      report_error($sformatf("STATUS %08h after a START, expected DONE and the error bits cleared", status));
    end
    csr_read_word(ERROR_ADDR_LOW, value);
    if (value != '0) begin
      report_error($sformatf("ERROR_ADDR_LOW %08h after a START", value));
    end
    wait_job_end("clean job after errors");
    check_errors("clean job after errors", 0, 0);
    check_quiet("clean job after errors", 100);
  endtask

  task automatic test_disjoint();
    real rate;
    configure(400, 0, 1'b0, 100, 0, 100, 1'b0);
    run_job(0, "disjoint runs");
    rate = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      rate += real'(records_seen[lane] - 1) / real'(last_transfer_cycle[lane] - first_transfer_cycle[lane] + 1);
    end
    rate = rate / LANES;
    $display("FIGURE disjoint_records_per_cycle_per_lane %0.4f", rate);
    $display("disjoint runs: %0.4f records per cycle per lane against the stated %0.3f", rate, DISJOINT_BOUND);
    if (rate < 0.75 * DISJOINT_BOUND) begin
      report_error($sformatf("disjoint runs: %0.4f records per cycle per lane, well below the stated %0.3f", rate,
                             DISJOINT_BOUND));
    end
  endtask

  task automatic test_limits();
    string names [10];
    names = '{"one run", "an empty run and unequal lengths", "three records", "one record", "runs of length zero",
              "run count zero", "partial last round", "a whole segment shadowed", "one run cut on block edges",
              "more record passes in a job than one boundary may take"};
    configure(24, 0, 1'b0, 80, 0, 80, 1'b0);
    for (int job = 0; job < 10; job++) begin
      run_job(job, names[job]);
    end
  endtask

  // Every run's share of each segment of job 0 ends on an odd record in round 0 and on an even one in round 1, and
  // the last run has a range of one beat in every segment. The run starts from reset, so these are the first two
  // segments of every lane. Job 1 then starts with every stream held until the port has filled every run buffer to
  // its credits, so a credit miscounted in job 0 overwrites a record.
  task automatic test_ranges();
    configure(40, 0, 1'b0, 100, 0, 100, 1'b0);
    run_job(0, "range ends and one-beat ranges");
    run_filled_job(1, "every run buffer filled");
  endtask

  // Every stream is held until it waits with a record, and for 1,000 cycles more while the ports fill every run
  // buffer to its credits.
  task automatic run_filled_job(input int job_index, input string name);
    stage_job(job_index);
    write_job_registers();
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = 1'b1;
    end
    start_job();
    begin
      logic [63:0] limit;
      limit = cycle + 64'd30000;
      while (!(rec_valid[0] && rec_valid[1] && rec_valid[2] && rec_valid[3]) && cycle < limit) begin
        @(posedge clk);
      end
    end
    repeat (1000) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rec_valid[lane]) begin
        report_error($sformatf("%s: stream %0d has no record waiting while held", name, lane));
      end
      held[lane] = 1'b0;
    end
    wait_job_end(name);
    check_errors(name, 0, 0);
    check_quiet(name, 100);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;

    // Core reset alone while the first boundaries are searched
    configure(200, 0, 1'b0, 80, 0, 70, 1'b0);
    stage_job(0);
    write_job_registers();
    start_job();
    repeat (600) @(posedge clk);
    #0.21;
    rst_n = 1'b0;
    @(posedge clk);
    abandon_job();
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // Core reset alone in mid-traffic
    start_job();
    wait_records(1500);
    #0.37;
    $display("core reset with %0d reads outstanding and %0d records delivered", pending[0].size() + pending[1].size(),
             records_seen[0] + records_seen[1] + records_seen[2] + records_seen[3]);
    rst_n = 1'b0;
    @(posedge clk);
    abandon_job();
    repeat (6) @(posedge reg_clk);
    csr_read_word(STATUS, status);
    if (status[BUSY] || status[DONE]) begin
      report_error($sformatf("STATUS %08h six reg_clk cycles into a core reset, expected BUSY and DONE low", status));
    end
    expect_register(RUN_COUNT, 32'(staged_run_count), "job registers after a core reset");
    expect_register(RUN_LENGTH + 8'(8 * (fan_in - 1)), 32'(staged_length[fan_in - 1]), "job registers after a core reset");
    expect_register(FENCE_LOW + 8'd24, staged_fence[3][31:0], "job registers after a core reset");
    stage_job(1);
    write_job_registers();
    arm_job(1'b1);

    // START in the first reg_clk cycle after rst_n rises
    @(negedge reg_clk);
    rst_n = 1'b1;
    start_job(1'b1, 1'b1);
    wait_job_end("job started as the core reset ends");
    check_errors("job started as the core reset ends", 0, 0);
    check_quiet("job started as the core reset ends", 100);

    // Register reset alone in mid-job
    configure(150, 0, 1'b0, 80, 0, 50, 1'b0);
    stage_job(2);
    write_job_registers();
    start_job();
    wait_records(600);
    #1.3;
    $display("register reset with %0d records delivered", records_seen[0] + records_seen[1] + records_seen[2] + records_seen[3]);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    csr_read_word(RUN_COUNT, value, 1'b1);
    if (value != '0) begin
      report_error($sformatf("RUN_COUNT %08h in the first access after a register reset", value));
    end
    csr_read_word(STATUS, status);
    if (!status[BUSY] || status[DONE]) begin
      report_error($sformatf("STATUS %08h after a register reset in mid-job, expected BUSY only", status));
    end
    for (int run = 0; run < RUNS; run++) begin
      for (int offset = 0; offset < 5; offset++) begin
        expect_register(RUN_BASE_LOW + 8'(8 * run + offset), '0, "job registers after a register reset");
      end
    end
    wait_job_end("job through a register reset");
    check_errors("job through a register reset", 0, 0);
    check_quiet("job through a register reset", 100);

    // START while the core is in reset
    configure(40, 0, 1'b0, 100, 0, 100, 1'b0);
    stage_job(3);
    write_job_registers();
    rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    arm_job(1'b1);
    fork
      start_job();
      begin
        repeat (12) @(posedge reg_clk);
        #0.2;
        rst_n = 1'b1;
      end
    join
    wait_job_end("job started during a core reset");
    check_errors("job started during a core reset", 0, 0);
    check_quiet("job started during a core reset", 100);

    // START raised just before rst_n falls
    // The register port sees the request in the reg_clk cycle in which the core reset is asserted. Its acknowledge
    // must wait until the core has left reset, and the job must then run.
    stage_job(3);
    write_job_registers();
    fork
      start_job();
      begin
        wait (csr_req);
        @(posedge reg_clk);
        #1.9;
        rst_n = 1'b0;
        repeat (12) begin
          @(posedge reg_clk);
          if (csr_ack) begin
            report_error("START acknowledged while rst_n is low");
          end
        end
        #0.2;
        rst_n = 1'b1;
      end
    join
    wait_job_end("job started as the core reset begins");
    check_errors("job started as the core reset begins", 0, 0);
    check_quiet("job started as the core reset begins", 100);

    // In test mode the raw resets reach the logic without the synchronisers, so both are changed between edges.
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    expect_register(RUN_COUNT, '0, "job registers after a register reset in test mode");
    run_job(3, "job after raw resets in test mode");

    // A core reset over a single edge must clear every stream, even with each output register and its spare full.
    // Each stream is held once it has carried 200 records.
    configure(40, 0, 1'b0, 100, 0, 100, 1'b0);
    stage_job(2);
    write_job_registers();
    start_job();
    begin
      logic [63:0] limit;
      limit = cycle + 64'd50000;
      while (!(held[0] && held[1] && held[2] && held[3]) && cycle < limit) begin
        @(posedge clk);
        for (int lane = 0; lane < LANES; lane++) begin
          if (records_seen[lane] >= 200) begin
            held[lane] = 1'b1;
          end
        end
      end
    end
    repeat (40) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rec_valid[lane]) begin
        report_error($sformatf("stream %0d is not stalled with a record when the one-edge reset is applied", lane));
      end
    end
    @(negedge clk);
    rst_n = 1'b0;
    abandon_job();
    @(negedge clk);
    rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      held[lane] = 1'b0;
    end
    requests_at_end = requests_taken;
    transfers_at_end = transfers_total;
    repeat (300) @(posedge clk);
    if (requests_taken != requests_at_end || transfers_total != transfers_at_end) begin
      report_error($sformatf("one-edge core reset in test mode: %0d reads and %0d transfers of the abandoned job",
                             requests_taken - requests_at_end, transfers_total - transfers_at_end));
    end
    csr_read_word(STATUS, status);
    if (status[BUSY] || status[DONE]) begin
      report_error($sformatf("STATUS %08h after a one-edge core reset in test mode, expected BUSY and DONE low", status));
    end
    run_job(3, "job after a one-edge core reset in test mode");

    // One-edge core reset in test mode while each stream in turn carries records
    // Every partition must take the reset at that edge. A lane that missed it would return a credit of the abandoned
    // job to the top, so the job after each reset fills every run buffer to its credits.
    for (int lane = 0; lane < LANES; lane++) begin
      logic [63:0] limit;
      stage_job(2);
      write_job_registers();
      start_job();
      limit = cycle + 64'd20000;
      while (records_seen[lane] < 300 && cycle < limit) begin
        @(posedge clk);
      end
      if (records_seen[lane] < 300) begin
        report_error($sformatf("stream %0d carried only %0d records before the one-edge core reset", lane,
                               records_seen[lane]));
      end
      @(negedge clk);
      rst_n = 1'b0;
      abandon_job();
      @(negedge clk);
      rst_n = 1'b1;
      requests_at_end = requests_taken;
      transfers_at_end = transfers_total;
      repeat (300) @(posedge clk);
      if (requests_taken != requests_at_end || transfers_total != transfers_at_end) begin
        report_error($sformatf("stream %0d flowing at a one-edge core reset: %0d reads and %0d transfers of the abandoned job",
                               lane, requests_taken - requests_at_end, transfers_total - transfers_at_end));
      end
      run_filled_job(2, $sformatf("every run buffer filled after a one-edge core reset with stream %0d flowing", lane));
    end
    test_mode = 1'b0;
  endtask

  // A register reset a few cycles after a core reset ends, while the core still holds off its ready flag, must start
  // no job. The first job leaves one START taken, so that the start handshake is not at its reset value.
  task automatic test_reset_sequence();
    logic [31:0] status;
    configure(24, 0, 1'b0, 100, 0, 100, 1'b0);
    run_job(0, "job before the resets");
    for (int gap = 4; gap <= 28; gap += 8) begin
      #0.21;
      rst_n = 1'b0;
      repeat (10) @(posedge clk);
      rst_n = 1'b1;
      repeat (gap) @(posedge clk);
      reg_rst_n = 1'b0;
      repeat (3) @(posedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      requests_at_end = requests_taken;
      transfers_at_end = transfers_total;
      repeat (2000) @(posedge clk);
      if (requests_taken != requests_at_end || transfers_total != transfers_at_end) begin
        report_error($sformatf("register reset %0d cycles after a core reset: %0d reads and %0d transfers without a START",
                               gap, requests_taken - requests_at_end, transfers_total - transfers_at_end));
      end
      csr_read_word(STATUS, status);
      if (status != '0) begin
        report_error($sformatf("register reset %0d cycles after a core reset: STATUS %08h, expected 0", gap, status));
      end
    end
    run_job(1, "job after the resets");
  endtask

  // A stream held from START carries none of its segments, so in job 0 the free streams must run four segments
  // ahead of it and in job 1 eight. Each bound is about three times the job's length with no stream held.
  task automatic test_held_streams();
    configure(1, 40, 1'b0, 100, 0, 100, 1'b0, 1'b1);
    run_held_job(0, "stream 0 held from START", 4'b0001, 60000);
    run_held_job(1, "stream 1 held from START, eight rounds", 4'b0010, 120000);
  endtask

  logic [63:0] pulse_random;

  // Starts job 0 at 400 cycles of latency and applies a core reset over the single clk edge that follows the first
  // read of the job by the given number of cycles. Job 1 then runs after a pause, at 24 cycles to keep the run
  // short, and no read or stream output may come between the release and its START.
  task automatic pulse_and_restart(input int edge_offset, input string name, input bit ahead_of_bracket = 1'b0);
    logic [31:0] status;
    logic [63:0] target;
    int fall_ps;
    int rise_ps;

    configure(400, 0, 1'b0, 100, 0, 100, 1'b0);
    stage_job(0);
    write_job_registers();
    first_read_cycle = '1;
    first_bracket_cycle = '1;
    start_job();
    wait (first_read_cycle != '1);
    target = first_read_cycle + 64'(edge_offset);
    if (cycle >= target) begin
      report_error($sformatf("%s: the first read came %0d cycles after START, too late for the reset edge", name,
                             first_read_cycle - job_start_cycle));
      return;
    end

    // The edge that sees rst_n low is the target. A task resumes before the cycle count moves on, so cycle names
    // the edge just taken.
    fall_ps = 5 + int'(pulse_random[20:0]) % 26;
    rise_ps = 10 + int'(pulse_random[52:32]) % 291;
    pulse_random = xorshift(pulse_random);
    pulse_name = name;
    do begin
      @(posedge clk);
    end while (cycle + 1 < target);
    pulse_edges = 0;
    #(real'(fall_ps) / 1000.0);
    rst_n = 1'b0;
    abandon_job();
    @(posedge clk);
    #(real'(rise_ps) / 1000.0);
    rst_n = 1'b1;
    watch_after_pulse = 1'b1;
    if (pulse_edges != 1 || pulse_edge != target) begin
      report_error($sformatf("%s: the core reset spanned %0d edges from cycle %0d, meant one at cycle %0d", name,
                             pulse_edges, pulse_edge, target));
    end
    if (ahead_of_bracket && first_bracket_cycle != '1) begin
      report_error($sformatf("%s: a bracketing-block read came at cycle %0d, before the reset", name, first_bracket_cycle));
    end

    repeat (100) @(posedge clk);
    csr_read_word(STATUS, status);
    if (status[BUSY] || status[DONE]) begin
      report_error($sformatf("%s: STATUS %08h after a one-edge core reset, expected BUSY and DONE low", name, status));
    end
    configure(24, 0, 1'b0, 100, 0, 100, 1'b0);
    stage_job(1);
    write_job_registers();
    watch_after_pulse = 1'b0;
    start_job();
    wait_job_end(name);
    check_errors(name, 0, 0);
    check_quiet(name, 100);
  endtask

  task automatic test_reset_pulse();
    logic [63:0] bracket_offset [2];
    logic [63:0] job_length;
    configure(400, 0, 1'b0, 100, 0, 100, 1'b0);
    pulse_random = 64'h6A09_E667_F3BC_C908 * 64'(seed + 3);

    // Cycle of the first bracketing-block read, counted from the job's first read
    // Job 0 runs twice from different phases of reg_clk. The two may differ by a cycle, by where the START
    // crossing lands, and the sweep counts from the earlier one.
    for (int pass = 0; pass < 2; pass++) begin
      repeat (pass * 37) @(posedge clk);
      first_read_cycle = '1;
      first_bracket_cycle = '1;
      run_job(0, "job 0 to find its first bracketing-block read");
      if (first_bracket_cycle == '1) begin
        report_error("job 0 made no bracketing-block read");
        return;
      end
      bracket_offset[pass] = first_bracket_cycle - first_read_cycle;
      job_length = job_end_cycle - first_read_cycle;
    end
    if (bracket_offset[0] > bracket_offset[1] + 1 || bracket_offset[1] > bracket_offset[0] + 1) begin
      report_error($sformatf("job 0's first bracketing-block read came %0d and %0d cycles after its first read",
                             bracket_offset[0], bracket_offset[1]));
      return;
    end
    if (bracket_offset[1] < bracket_offset[0]) begin
      bracket_offset[0] = bracket_offset[1];
    end
    $display("reset_pulse: first bracketing-block read %0d cycles after the first read", bracket_offset[0]);

    for (int lead = 1; lead <= 16; lead++) begin
      pulse_and_restart(int'(bracket_offset[0]) - lead,
                        $sformatf("one-edge reset %0d cycles before the first bracketing-block read", lead), 1'b1);
    end

    // A few pulses at random points of job 0
    for (int trial = 0; trial < 2; trial++) begin
      int offset;
      offset = 1 + int'(64'(pulse_random[40:10]) % job_length);
      pulse_random = xorshift(pulse_random);
      pulse_and_restart(offset, $sformatf("one-edge reset %0d cycles after the first read", offset));
    end
  endtask

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    if (address == RUN_COUNT) begin
      return 32'h0000_000F;
    end
    if (address >= RUN_BASE_LOW && address < RUN_BASE_LOW + 8'(8 * fan_in)) begin
      case (address[2:0])
        3'd0: return 32'hFFFF_FFC0;
        3'd1: return 32'h0000_00FF;
        3'd2: return 32'h0000_7FFF;
        3'd3: return 32'hFFFF_FFC0;
        3'd4: return 32'h0000_00FF;
        default: return '0;
      endcase
    end
    return '0;
  endfunction

  task automatic check_register_file(input logic [31:0] shadow [256], input string context_text);
    for (int address = 0; address < 256; address++) begin
      if (address != STATUS) begin
        expect_register(8'(address), shadow[address], context_text);
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] shadow [256];
    logic [31:0] status;
    logic [31:0] pattern;

    // Reset values, read-back and reserved addresses
    for (int address = 0; address < 256; address++) begin
      shadow[address] = '0;
    end
    check_register_file(shadow, "reset value");
    expect_register(STATUS, '0, "reset value");
    for (int address = 0; address < 256; address++) begin
      pattern = 32'hFFFF_FFFF ^ (32'(address) * 32'h0101_0301);
      if (address == CONTROL) begin
        pattern[0] = 1'b0;
      end
      csr_write_word(8'(address), pattern);
      shadow[address] = pattern & register_mask(8'(address));
    end
    check_register_file(shadow, "read-back");
    expect_register(STATUS, '0, "STATUS after writes to every address");
    for (int address = RUN_BASE_LOW; address < 8'h50; address++) begin
      if (register_mask(8'(address)) != '0) begin
        csr_write_word(8'(address), 32'hFFFF_FFFF);
        shadow[address] = register_mask(8'(address));
      end
    end
    csr_write_word(RUN_COUNT, 32'hFFFF_FFFF);
    shadow[RUN_COUNT] = 32'hF;
    check_register_file(shadow, "read-back of ones");
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    #1.1;
    reg_rst_n = 1'b1;
    for (int address = 0; address < 256; address++) begin
      shadow[address] = '0;
    end
    check_register_file(shadow, "value after a register reset");

    // START while BUSY and job registers written while BUSY
    configure(150, 0, 1'b0, 70, 0, 40, 1'b0);
    stage_job(0);
    write_job_registers();
    start_job();
    stage_job(1);
    write_job_registers();
    csr_read_word(STATUS, status);
    if (!status[BUSY] || status[DONE]) begin
      report_error($sformatf("STATUS %08h while the first job runs", status));
    end
    csr_write_word(CONTROL, 32'h1);
    expect_register(RUN_COUNT, 32'(staged_run_count), "job register written while BUSY");
    expect_register(RUN_LENGTH + 8'd8, 32'(staged_length[1]), "job register written while BUSY");
    csr_read_word(STATUS, status);
    if (!status[BUSY]) begin
      report_error("the first job ended before the writes made while BUSY were checked; lengthen it");
    end
    wait_job_end("job with a START while BUSY");
    check_errors("job with a START while BUSY", 0, 0);
    check_quiet("job with a START while BUSY", 400);
    csr_read_word(STATUS, status);
    if (status[BUSY]) begin
      report_error("a START written while BUSY started a second job");
    end
    start_job();
    wait_job_end("job set up while BUSY");
    check_errors("job set up while BUSY", 0, 0);
    check_quiet("job set up while BUSY", 100);

    // Job register written during the START copy
    // The write is raised as soon as START is acknowledged, so it meets the copy of the job registers. The running
    // job must keep the length copied at START, and the register must read back the new value.
    start_job();
    csr_write_word(RUN_LENGTH + 8'd8, 32'd3, 1'b1);
    expect_register(RUN_LENGTH + 8'd8, 32'd3, "job register written during the START copy");
    wait_job_end("job register written during the START copy");
    check_errors("job register written during the START copy", 0, 0);
    check_quiet("job register written during the START copy", 100);

    // Values beyond the limits
    configure(24, 0, 1'b0, 100, 0, 100, 1'b0);
    for (int job = 2; job < 4; job++) begin
      run_job(job, job == 2 ? "RUN_LENGTH above 16,384" : "RUN_COUNT above FAN_IN");
    end
    expect_register(RUN_COUNT, 32'd13, "RUN_COUNT above FAN_IN");

    // BUSY and DONE exclusive
    // STATUS is read back to back over the end of short jobs. From one job to the next the first read is shifted by
    // a reg_clk cycle and the job's end by a few clk cycles, so the reads meet the end at every phase.
    for (int phase = 0; phase < 6; phase++) begin
      configure(24 + 3 * phase, 0, 1'b0, 100, 0, 100, 1'b0);
      stage_job(1);
      write_job_registers();
      start_job();
      repeat (phase) @(posedge reg_clk);
      wait_job_end($sformatf("STATUS read over the job end, phase %0d", phase));
      check_errors($sformatf("STATUS read over the job end, phase %0d", phase), 0, 0);
      check_quiet($sformatf("STATUS read over the job end, phase %0d", phase), 100);
    end
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    error_count = 0;
    failure_countdown = 200;
    watchdog_cycles = 64'd500000;
    requests_taken = 0;
    transfers_total = 0;
    stray_reads = 0;
    error_responses = 0;
    first_error_address = '0;
    other_error_address = '0;
    job_armed = 1'b0;
    check_content = 1'b0;
    job_rounds = 0;
    job_total = 0;
    core_reset_edges = 0;
    register_reset_edges = 0;
    core_released_once = 1'b0;
    register_released_once = 1'b0;
    register_port_checked = 1'b0;
    watch_after_pulse = 1'b0;
    pulse_name = "";
    pulse_edges = 0;
    pulse_edge = '0;
    first_read_cycle = '1;
    first_bracket_cycle = '1;
    previous_ack = 1'b0;
    previous_req = 1'b0;
    for (int run = 0; run < RUNS; run++) begin
      job_base[run] = '0;
      job_fence[run] = '0;
      job_length[run] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      segments_seen[lane] = 0;
      records_seen[lane] = 0;
      held[lane] = 1'b0;
    end
    if (!$value$plusargs("latency=%d", forced_latency)) begin
      forced_latency = -1;
    end
    if (!$value$plusargs("arready=%d", forced_arready)) begin
      forced_arready = -1;
    end
    if (!$value$plusargs("ready=%d", forced_ready)) begin
      forced_ready = -1;
    end
    configure(24, 0, 1'b0, 100, 0, 100, 1'b0);

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      slave_random[port] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 17 * port + 1);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      sink_random[lane] = 64'hC2B2_AE3D_27D4_EB4F * 64'(seed + 31 * lane + 5);
    end
    host_request = 1'b0;
    loader_request = 1'b0;
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    read_cases(test_name == "random" ? $sformatf("random_%0d", seed) : test_name);

    apply_resets();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "directed": test_directed();
      "reorder": begin
        test_reorder();
        read_cases("held_streams");
        test_held_streams();
      end
      "errors": test_errors();
      "disjoint": test_disjoint();
      "limits": test_limits();
      "ranges": test_ranges();
      "resets": test_resets();
      "registers": test_registers();
      "reset_sequence": begin
        test_reset_sequence();
        read_cases("reset_pulse");
        test_reset_pulse();
      end
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    $display("run %s: %0d cycles", test_name, cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    forever @(posedge clk);
  end

endmodule
