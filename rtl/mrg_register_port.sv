// Register port on reg_clk: job registers, status, and the start and done handshakes with the core.
module mrg_register_port
  import mrg_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,           // core, synchronised
  input  logic                                  reg_clk,
  input  logic                                  reg_reset_n,       // register port, synchronised
  input  logic                                  core_reset_seen_n, // core reset, synchronised to reg_clk

  // REGISTER PORT
  input  logic                                  csr_req,
  output logic                                  csr_ack,
  input  logic                                  csr_write,
  input  logic [7:0]                            csr_addr,
  input  logic [31:0]                           csr_wdata,
  output logic [31:0]                           csr_rdata,

  // JOB COPY, ONE ENTRY A CYCLE, THEN job_load
  output logic                                  job_write,
  output logic [4:0]                            job_entry,        // 8 x field + run; fields: base, fence, length
  output logic [33:0]                           job_value,        // lengths clamped, zero for unused runs

  // CORE SIDE
  output logic                                  job_load,
  input  logic                                  job_end,
  input  logic                                  core_read_error,
  input  logic                                  core_search_error,
  input  logic [39:0]                           core_error_address
);

  // Hold-off between the core's job-active flag and its start or done toggle,
  // and between leaving reset and core_ready. It must exceed three reg_clk
  // periods (30 ns), in which the end of a core reset reaches the register
  // side, and the job copy; 40 cycles of clk give 44 ns.
  localparam int HOLD_CYCLES = 40;
  localparam logic [4:0] LAST_ENTRY = 5'(16 + FAN_IN - 1);  // length of the last run

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] RUN_COUNT = 8'h02;
  localparam logic [7:0] ERROR_ADDR_LOW = 8'h03;
  localparam logic [7:0] ERROR_ADDR_HIGH = 8'h04;

  // REGISTER SIDE STATE
  logic                                  request;
  logic                                  write;
  logic [7:0]                            address;
  logic [31:0]                           write_data;
  logic [3:0]                            run_count;
  logic [FAN_IN-1:0][25:0]               base_low;
  logic [FAN_IN-1:0][7:0]                base_high;
  logic [FAN_IN-1:0][LENGTH_BITS-1:0]    run_length;
  logic [FAN_IN-1:0][25:0]               fence_low;
  logic [FAN_IN-1:0][7:0]                fence_high;
  logic                                  start_request;     // toggles once per START taken
  logic                                  done_seen;
  logic                                  end_due;           // the job ended and the core still shows it active
  logic                                  core_settled;      // the core reset was seen released a cycle ago
  logic                                  clear_due;         // job registers to clear once the copy has ended
  logic                                  done;
  logic                                  read_error;
  logic                                  search_error;
  logic [39:0]                           error_address;

  // CORE SIDE STATE
  logic                                  start_seen;
  logic                                  done_toggle;
  logic                                  job_active;
  logic                                  core_ready;
  logic [5:0]                            ack_wait;
  logic [5:0]                            end_wait;
  logic [5:0]                            ready_wait;
  logic                                  copying;
  logic [4:0]                            copy_entry;

  // SYNCHRONISED COPIES
  logic                                  job_active_sync;
  logic                                  start_ack;
  logic                                  done_toggle_sync;
  logic                                  core_ready_sync;
  logic                                  start_request_sync;

  mrg_sync #(.WIDTH(4)) u_to_register (
    .clk     (reg_clk),
    .async_in({job_active, start_seen, done_toggle, core_ready}),
    .sync_out({job_active_sync, start_ack, done_toggle_sync, core_ready_sync})
  );

  mrg_sync #(.WIDTH(1)) u_to_core (
    .clk     (clk),
    .async_in(start_request),
    .sync_out(start_request_sync)
  );

  // ACCESS DECODE
  logic                          start_pending;
  logic                          busy;
  logic                          run_access;
  logic [4:0]                    run_slot;
  logic [RUN_BITS-1:0]           run_index;
  logic [2:0]                    run_field;
  logic                          job_access;
  logic                          start_write;
  logic [31:0]                   read_data;

  // BUSY holds until the core's job-active flag has fallen, which is after
  // its done toggle arrives, and DONE is set in the same cycle that BUSY
  // falls, so that STATUS never shows both or, after a START, neither.
  assign start_pending = start_request != start_ack;
  assign busy = start_pending || job_active_sync || end_due;

  assign run_slot = address[7:3] - 5'd2;
  assign run_index = built_run(run_slot[RUN_BITS-1:0]);
  assign run_field = address[2:0];
  assign run_access = address[7:3] >= 5'd2 && run_slot < 5'(FAN_IN) && run_field <= 3'd4;
  assign job_access = run_access || address == RUN_COUNT;
  assign start_write = write && address == CONTROL && write_data[0];

  always_comb begin
    read_data = '0;
    if (job_access && clear_due) begin
      read_data = '0;
    end else if (run_access) begin
      case (run_field)
        3'd0: read_data = {base_low[run_index], 6'b0};
        3'd1: read_data = {24'b0, base_high[run_index]};
        3'd2: read_data = {{(32 - LENGTH_BITS){1'b0}}, run_length[run_index]};
        3'd3: read_data = {fence_low[run_index], 6'b0};
        default: read_data = {24'b0, fence_high[run_index]};
      endcase
    end else begin
      case (address)
        STATUS: read_data = {28'b0, search_error, read_error, done, busy};
        RUN_COUNT: read_data = {28'b0, run_count};
        ERROR_ADDR_LOW: read_data = error_address[31:0];
        ERROR_ADDR_HIGH: read_data = {24'b0, error_address[39:32]};
        default: read_data = '0;
      endcase
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge reg_clk) begin
    request <= csr_req;
    write <= csr_write;
    address <= csr_addr;
    write_data <= csr_wdata;
  end

  // REGISTER SIDE
  // The start toggle is cleared in reset only while the core is in reset as
  // well, because the core follows it then and through its hold-off. The job
  // registers are held while a START is being copied, so a register reset
  // then clears them once the copy has ended, and until then they read zero.
  logic hold_job;

  assign hold_job = core_reset_seen_n && start_pending;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      if (!hold_job) begin
        run_count <= '0;
        base_low <= '0;
        base_high <= '0;
        run_length <= '0;
        fence_low <= '0;
        fence_high <= '0;
      end
      clear_due <= hold_job;
      done <= 1'b0;
      end_due <= 1'b0;
      read_error <= 1'b0;
      search_error <= 1'b0;
      error_address <= '0;
      start_request <= core_reset_seen_n ? start_request : 1'b0;
      done_seen <= done_toggle_sync;
    end else begin
      if (clear_due && !start_pending) begin
        clear_due <= 1'b0;
        run_count <= '0;
        base_low <= '0;
        base_high <= '0;
        run_length <= '0;
        fence_low <= '0;
        fence_high <= '0;
      end

      // job end
      // The core clears its done toggle in reset, so the toggle is followed
      // from the raw core reset until the core is ready again. A core reset
      // before BUSY has fallen abandons the job. The core holds the error
      // outcome until the next job, which cannot start while BUSY is high.
      if (!core_reset_seen_n || !core_ready_sync) begin
        done_seen <= done_toggle_sync;
        end_due <= 1'b0;
      end else if (done_toggle_sync != done_seen) begin
        done_seen <= done_toggle_sync;
        end_due <= 1'b1;
      end else if (end_due && !job_active_sync) begin
        end_due <= 1'b0;
        done <= 1'b1;
        read_error <= core_read_error;
        search_error <= core_search_error;
        error_address <= core_error_address;
      end

      // access
      if (csr_ack) begin
        if (!request) begin
          csr_ack <= 1'b0;
          csr_rdata <= '0;
        end
      end else if (request) begin
        if (!write) begin
          csr_rdata <= read_data;
          csr_ack <= 1'b1;
        end else if (start_write) begin
          // A START waits while the core is in reset or not yet ready, so
          // that BUSY is judged on the core's state after the reset.
          // core_ready_sync is trusted only a cycle after the end of the
          // core reset is seen, since both can change at one edge.
          if (core_settled && core_reset_seen_n && core_ready_sync) begin
            if (!busy) begin
              start_request <= !start_request;
              done <= 1'b0;
              read_error <= 1'b0;
              search_error <= 1'b0;
              error_address <= '0;
            end
            csr_ack <= 1'b1;
          end
        end else if (job_access) begin
          if (!start_pending && !clear_due) begin
            if (address == RUN_COUNT) begin
              run_count <= write_data[3:0];
            end else begin
              case (run_field)
                3'd0: base_low[run_index] <= write_data[31:6];
                3'd1: base_high[run_index] <= write_data[7:0];
                3'd2: run_length[run_index] <= write_data[LENGTH_BITS-1:0];
                3'd3: fence_low[run_index] <= write_data[31:6];
                default: fence_high[run_index] <= write_data[7:0];
              endcase
            end
            csr_ack <= 1'b1;
          end
        end else begin
          csr_ack <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    core_settled <= core_reset_seen_n;
  end

  // JOB VALUES FOR THE CORE
  // The register side holds them until the copy has ended, so each entry is
  // taken straight across.
  logic [4:0]             runs_used;
  logic [RUN_BITS-1:0]    copy_run;
  logic [LENGTH_BITS-1:0] copy_length;
  logic [33:0]            copy_value;

  assign runs_used = run_count > 4'(FAN_IN) ? 5'(FAN_IN) : 5'(run_count);
  assign copy_run = built_run(copy_entry[RUN_BITS-1:0]);
  assign copy_length = 5'(copy_run) >= runs_used ? '0
                     : run_length[copy_run] > LENGTH_BITS'(MAX_RUN_RECORDS) ? LENGTH_BITS'(MAX_RUN_RECORDS)
                     : run_length[copy_run];

  always_comb begin
    case (copy_entry[4:3])
      2'd0: copy_value = {base_high[copy_run], base_low[copy_run]};
      2'd1: copy_value = {fence_high[copy_run], fence_low[copy_run]};
      default: copy_value = 34'(copy_length);
    endcase
  end

  // CORE SIDE
  // The last-seen start follows the request in reset and through the
  // hold-off after it, so that a reset never makes a start.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seen <= start_request_sync;
      done_toggle <= 1'b0;
      job_active <= 1'b0;
      core_ready <= 1'b0;
      copying <= 1'b0;
      job_write <= 1'b0;
      job_load <= 1'b0;
      ack_wait <= '0;
      end_wait <= '0;
      ready_wait <= 6'(HOLD_CYCLES);
    end else begin
      if (ready_wait != '0) begin
        ready_wait <= ready_wait - 1'b1;
      end else begin
        core_ready <= 1'b1;
      end

      // start
      if (ack_wait != '0) begin
        ack_wait <= ack_wait - 1'b1;
        if (ack_wait == 6'd1) begin
          start_seen <= start_request_sync;
        end
      end else if (start_request_sync != start_seen) begin
        if (job_active || !core_ready) begin
          start_seen <= start_request_sync;
        end else begin
          job_active <= 1'b1;
          copying <= 1'b1;
          ack_wait <= 6'(HOLD_CYCLES);
        end
      end

      // copy
      job_write <= copying;
      job_load <= job_write && job_entry == LAST_ENTRY;
      if (copying && copy_entry == LAST_ENTRY) begin
        copying <= 1'b0;
      end

      // end
      if (job_end) begin
        done_toggle <= !done_toggle;
        end_wait <= 6'(HOLD_CYCLES);
      end else if (end_wait != '0) begin
        end_wait <= end_wait - 1'b1;
        if (end_wait == 6'd1) begin
          job_active <= 1'b0;
        end
      end
    end
  end

  // The copy steps over the entries of runs that are not built.
  logic [4:0] next_entry;

  assign next_entry = FAN_IN == 8 ? copy_entry + 5'd1
                    : copy_entry[2:0] == 3'(FAN_IN - 1) ? {copy_entry[4:3] + 2'd1, 3'd0}
                    : copy_entry + 5'd1;

  always_ff @(posedge clk) begin
    copy_entry <= copying ? next_entry : '0;
    if (copying) begin
      job_entry <= copy_entry;
      job_value <= copy_value;
    end
  end

endmodule
