// Lane output merge in bin order, with a credit returned for every bin taken.
module merge
  import moco_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [11:0]          cfg_ping_len,

  // LANES
  input  logic [LANES-1:0]     out_valid,
  input  logic [32*LANES-1:0]  out_data,        // lane l in bits 32l+31:32l
  output logic [LANES-1:0]     out_credit,

  // TO THE OUTPUT BUFFER
  output logic                 merge_valid,
  output logic [31:0]          merge_data,
  output logic                 merge_first,
  output logic                 merge_last,
  output logic                 merge_direct,    // the bin comes straight from a lane input
  input  logic                 merge_ready
);

  localparam int DEPTH = LANE_CREDITS;

  // LANE QUEUES
  logic [31:0]      queue [LANES][DEPTH];
  logic [1:0]       write_pointer [LANES];
  logic [1:0]       read_pointer [LANES];
  logic [2:0]       count [LANES];
  logic [1:0]       turn;
  logic [10:0]      bin;
  logic             queued;
  logic             take;
  logic [LANES-1:0] enqueue;
  logic [LANES-1:0] dequeue;

  assign queued = (count[turn] != 3'd0);
  assign take = merge_ready && (queued || out_valid[turn]);
  assign merge_direct = !queued;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dequeue[lane] = take && (turn == 2'(lane)) && queued;
      enqueue[lane] = out_valid[lane] && !(take && (turn == 2'(lane)) && !queued);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        count[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (enqueue[lane])
          write_pointer[lane] <= write_pointer[lane] + 2'd1;
        if (dequeue[lane])
          read_pointer[lane] <= read_pointer[lane] + 2'd1;
        case ({enqueue[lane], dequeue[lane]})
          2'b10: count[lane] <= count[lane] + 3'd1;
          2'b01: count[lane] <= count[lane] - 3'd1;
          default: count[lane] <= count[lane];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (enqueue[lane])
        queue[lane][write_pointer[lane]] <= out_data[32*lane +: 32];
    end
  end

  // BIN ORDER
  logic [10:0] last_bin;

  assign last_bin = 11'(cfg_ping_len - 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= '0;
      bin <= '0;
    end else if (take) begin
      turn <= turn + 2'd1;
      if (bin == last_bin)
        bin <= '0;
      else
        bin <= bin + 11'd1;
    end
  end

  assign merge_valid = queued || out_valid[turn];
  assign merge_data = queued ? queue[turn][read_pointer[turn]] : out_data[32*turn +: 32];
  assign merge_first = (bin == 11'd0);
  assign merge_last = (bin == last_bin);

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_credit <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        out_credit[lane] <= take && (turn == 2'(lane));
    end
  end

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end
  // Once the output has taken a beat every cycle for a while, every lane bin arrives in its turn
  // and goes straight through. A bin read before the lane could see a stall waits here for the
  // stall, at most four cycles, and the check leaves those out by waiting for 31 ready cycles.
  logic [4:0] ready_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready_run <= '0;
    else if (!merge_ready)
      ready_run <= '0;
    else if (ready_run != 5'd31)
      ready_run <= ready_run + 5'd1;
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (rst_n && ready_run == 5'd31)
        assert (!reset_seen || count[lane] == 3'd0)
        else $error("lane %0d bin waits in the merge with the output running (%0d queued)", lane, count[lane]);
  end

  // A lane sends only while it holds a credit, so its queue never overflows.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (rst_n)
        assert (!reset_seen || !(enqueue[lane] && count[lane] == 3'(DEPTH)))
          else $error("merge queue of lane %0d overflows", lane);
  end
`endif

endmodule
