// Leaf of one run: head and next registers refilled from the run buffer.
module mrg_leaf
  import mrg_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,

  // SEGMENT COUNT
  input  logic                          count_valid,
  input  logic [SEGMENT_COUNT_BITS-1:0] count,
  output logic                          count_take,

  // RUN BUFFER
  input  logic                          readable,
  output logic                          read,
  input  record_t                       read_data,

  // HEAD
  output logic                          head_valid,
  output logic                          head_end,
  output record_t                       head_data,
  input  logic                          pop
);

  logic                          segment_open;
  logic [SEGMENT_COUNT_BITS-1:0] remaining;      // records of the segment still to read
  logic                          arrive_valid;   // a read or an end marker lands this cycle
  logic                          arrive_end;
  logic                          next_valid;
  logic                          next_end;
  record_t                       next_data;
  logic                          full;
  logic                          space;
  logic                          issue_end;
  logic                          head_load;

  // ISSUE
  // Head, next and the item in flight never exceed two. Counting this cycle's
  // pop keeps one run at a record per cycle with two registers, at the cost
  // of a path from the first node's compare to the memory enable.
  assign full = 2'(head_valid) + 2'(next_valid) + 2'(arrive_valid) == 2'd2;
  assign space = !full || pop;

  assign count_take = !segment_open && count_valid;
  assign read = segment_open && remaining != '0 && readable && space;
  assign issue_end = segment_open && remaining == '0 && space;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      segment_open <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= read || issue_end;
      if (count_take) begin
        segment_open <= 1'b1;
      end else if (issue_end) begin
        segment_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    arrive_end <= issue_end;
    if (count_take) begin
      remaining <= count;
    end else if (read) begin
      remaining <= remaining - 1'b1;
    end
  end

  // HEAD AND NEXT
  // Read data is taken straight from the memory output into head or next.
  assign head_load = pop || !head_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= next_valid || arrive_valid;
        next_valid <= next_valid && arrive_valid;
      end else begin
        next_valid <= next_valid || arrive_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (next_valid) begin
        head_end <= next_end;
        head_data <= next_data;
      end else begin
        head_end <= arrive_end;
        head_data <= read_data;
      end
    end
    if (arrive_valid && (next_valid || !head_load)) begin
      next_end <= arrive_end;
      next_data <= read_data;
    end
  end

endmodule
