// Line control and the read and multiplier schedule of each local bin pair.
module lane_read_sequencer
  import moco_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  // LINE START
  input  logic             line_start,
  input  logic [3:0]       start_slot,
  input  logic [7:0]       start_pairs,
  output logic             line_ready,

  // BANK READS
  output logic             read_valid,       // load a read of all four banks on this edge
  output logic [3:0][9:0]  read_addr,
  output logic             last_read,        // the banks read the pair's last word at the end of this cycle

  // TAP SUM CONTROL
  output logic             mult_valid,       // load the first multiplier stage on this edge
  output logic             mult_half,        // 0: first half of the taps, 1: second half
  output logic             mult_odd,         // 0: bin 2k, 1: bin 2k+1
  output logic             hold_load,        // the capture registers load a later word on this edge
  output logic [1:0]       window_phase,     // window start slot mod 4

  // OUTPUT RESERVATION AND PACE
  input  logic             bin_sent,
  input  logic             bin_taken         // the merge took the oldest of this lane's bins
);

  // A pair issues its reads every second cycle from step 0 and its four multiplier cycles right
  // after the last capture. Pairs are eight cycles apart, the rate of one bin in four.
  localparam int R = READ_CYCLES;
  localparam logic [3:0] STEP_IDLE = 4'd8;
  localparam logic [3:0] STEP_NEXT_PAIR = 4'd7;
  localparam logic [3:0] STEP_LAST_WORD = 4'(2 * R - 3);
  localparam logic [3:0] STEP_FIRST_MULT = 4'(2 * R - 2);
  localparam logic [3:0] STEP_LAST_MULT = 4'(2 * R + 1);
  localparam logic [3:0] STEP_READY = 4'(2 * R - 1 - READY_REGISTERS);
  localparam logic [2:0] RESERVE_LIMIT = 3'(QUEUE_DEPTH - 2);

  logic [3:0] step;
  logic [3:0] step_next;
  logic       line_open;
  logic       line_open_next;
  logic [7:0] pairs_left;
  logic [7:0] pair_index;
  logic [3:0] window_slot;
  logic [2:0] reserved;
  logic       issue;
  logic       word_read;
  logic [3:0] issue_slot;
  logic [7:0] issue_pairs;
  logic [1:0] mult_cycle_next;
  logic       credit_odd;                    // the next credit is for bin 2k+1
  logic [2:0] first_credit;                  // bit d: the merge took a pair's bin 2k d edges ago
  logic [2:1] first_credit_q;
  logic [1:0] pairs_ahead;                   // pairs issued whose bin 2k is not yet counted back
  logic       pace_credit;
  logic       paced;

  // ISSUE
  assign issue_slot = line_start ? start_slot : window_slot;
  assign issue_pairs = line_start ? start_pairs : pairs_left;
  assign issue = enable && (line_open || line_start) && (step >= STEP_NEXT_PAIR) && (reserved <= RESERVE_LIMIT) && paced;
  assign word_read = step[0] && (step <= STEP_LAST_WORD);
  assign read_valid = issue || word_read;
  assign last_read = (step == STEP_FIRST_MULT);

  // READ PACE
  // Pair p issues 6 - 2R edges after the credit for bin 2k of pair p - 2 arrives, which puts its bin 2k
  // on the merge in its turn while the output runs. The reservation alone would let the reads keep
  // the lead that they take during an output stall.
  localparam int CREDIT_DELAY = 6 - 2 * R;

  assign first_credit = {first_credit_q, bin_taken && !credit_odd};
  assign pace_credit = first_credit[CREDIT_DELAY];
  assign paced = (pairs_ahead <= 2'd1) || ((pairs_ahead == 2'd2) && pace_credit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_odd <= 1'b0;
      first_credit_q <= '0;
      pairs_ahead <= '0;
    end else begin
      credit_odd <= credit_odd ^ bin_taken;
      first_credit_q <= first_credit[1:0];
      pairs_ahead <= pairs_ahead + {1'b0, issue} - {1'b0, pace_credit};
    end
  end

  // BANK ADDRESSES
  // The window takes slot start + 4w + ((bank - start) mod 4) from each bank, which is one row further
  // for the banks below the start phase.
  always_comb begin
    logic [1:0] word;
    logic [1:0] row;
    logic [3:0] slot;
    logic [7:0] pair;

    word = issue ? 2'd0 : 2'(step[3:1] + 3'd1);
    slot = issue ? issue_slot : window_slot;
    pair = (issue && line_start) ? 8'd0 : pair_index;
    for (int bank = 0; bank < 4; bank++) begin
      row = slot[3:2] + word + ((2'(bank) < slot[1:0]) ? 2'd1 : 2'd0);
      read_addr[bank] = {row, pair};
    end
  end

  // MULTIPLIER CYCLES
  // Decoded a cycle ahead from the next step, because the half and bin selects fan out to every
  // multiplier operand.
  assign mult_cycle_next = 2'(step_next - STEP_FIRST_MULT);
  assign hold_load = step[0] && (step >= 4'd3) && (step <= STEP_FIRST_MULT + 4'd1);
  assign window_phase = window_slot[1:0];

  // LINE STATE
  assign step_next = issue ? 4'd0 : ((step == STEP_IDLE) ? STEP_IDLE : step + 4'd1);
  assign line_open_next = issue ? (issue_pairs != 8'd0) : (line_open || line_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      mult_valid <= 1'b0;
      mult_half <= 1'b0;
      mult_odd <= 1'b0;
      line_open <= 1'b0;
      pairs_left <= '0;
      pair_index <= '0;
      window_slot <= '0;
      reserved <= '0;
      line_ready <= 1'b0;
    end else begin
      step <= step_next;
      mult_valid <= (step_next >= STEP_FIRST_MULT) && (step_next <= STEP_LAST_MULT);
      mult_half <= mult_cycle_next[1];
      mult_odd <= mult_cycle_next[0];
      line_open <= line_open_next;
      if (issue)
        pairs_left <= issue_pairs - 8'd1;
      else if (line_start)
        pairs_left <= start_pairs;
      if (line_start)
        window_slot <= start_slot;
      if (line_start)
        pair_index <= '0;
      else if (step == STEP_LAST_WORD)
        pair_index <= pair_index + 8'd1;
      reserved <= reserved + (issue ? 3'd2 : 3'd0) - {2'd0, bin_sent};

      // A line start sent in answer comes back READY_REGISTERS + 2 edges later at the earliest, which is
      // the last multiplier cycle of the old line, so the weights it loads land after that cycle.
      line_ready <= enable && !line_open_next && (step_next >= STEP_READY);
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

  a_line_start_ready: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    line_start |-> (!line_open && (step >= STEP_LAST_MULT))
  );

  a_reserve_bound: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    reserved <= 3'(QUEUE_DEPTH)
  );

  a_pace_count: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    pace_credit |-> (pairs_ahead != 2'd0)
  );
`endif

endmodule
