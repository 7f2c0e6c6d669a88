// Line control and the read and multiplier schedule of each local bin.
module lane_read_sequencer
  import moco_pkg::*;
(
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
  output logic [3:0]       read_banks,       // banks that the read takes
  output logic             last_read,        // the banks read a bin's last word at the end of this cycle

  // TAP SUM CONTROL
  output logic             mult_valid,       // load the first multiplier stage on this edge
  output logic             mult_half,        // 0: first half of the taps, 1: second half
  output logic             mult_odd,         // 0: bin 2k, 1: bin 2k+1
  output logic             mult_tail,        // the second half of bin 2k+1 takes the weights of the line before
  output logic             hold_load,        // the capture registers load a later word on this edge
  output logic             odd_hold_load,    // the last read of bin 2k lands on this edge
  output logic [1:0]       window_phase,     // window start slot mod 4

  // OUTPUT PACE
  input  logic             bin_taken,        // the merge took the oldest of this lane's bins

  // RING WRITES
  input  logic             write_waiting     // a ring write wants a bank on the next edge
);

  // A pair reads its leading words, then its last word for bin 2k, and the last word again for
  // bin 2k+1, so that every bin has a last read of its own. The second half of the taps is the only
  // one that uses the last word, so bin 2k+1 runs its first half beside bin 2k.
  localparam int R = READ_CYCLES;
  localparam logic [1:0] STAGE_LEADING = 2'd0;
  localparam logic [1:0] STAGE_EVEN = 2'd1;
  localparam logic [1:0] STAGE_ODD = 2'd2;
  localparam logic [1:0] LAST_WORD = 2'(R - 1);
  localparam logic [1:0] LAST_LEADING = 2'(R - 2);
  localparam bit PART_WORD = (TAPS % 4) != 0;    // the last word holds two taps
  localparam bit READ_AHEAD = (R > 2);           // the first leading word may come before the odd read

  logic [1:0] stage;
  logic [1:0] stage_next;
  logic [1:0] word;                          // next leading word
  logic [1:0] word_next;
  logic       line_open;
  logic       line_open_next;
  logic [7:0] pairs_left;
  logic [7:0] pair_index;
  logic [3:0] window_slot;
  logic [3:0] odd_slot;                      // window and pair of the bin 2k+1 still to read
  logic [7:0] odd_pair;
  logic       odd_stale;                     // a line start has replaced the weights of bin 2k+1
  logic       leading_free;
  logic       leading_stage;
  logic       leading_due;
  logic       leading_spaced;
  logic       leading_yield;
  logic       start_late;                    // the line started with or after the odd read of the line before
  logic       start_late_now;
  logic       leading_read;
  logic       even_read;
  logic       odd_read;
  logic       leading_q;
  logic       even_q1;
  logic       even_q2;
  logic       odd_q1;
  logic       odd_q2;
  logic       hold_q;
  logic       capture_leading;               // the last word read is a leading word
  logic [1:0] since_last;                    // edges since a bin's last read, up to three
  logic [1:0] in_flight;                     // bins read whose credit has not come back
  logic       paced;
  logic [3:0] issue_slot;
  logic [7:0] issue_pairs;

  // READ PACE
  // Lane bins are four merge beats apart, so the credit of bin m - 3 comes back twelve beats before
  // bin m is due. Its last read then goes to the banks four edges after that take, eight before the
  // bin's turn, and every stall that the lane cannot yet see at that read lies in those four edges.
  assign paced = (in_flight <= 2'd2) || ((in_flight == 2'd3) && bin_taken);

  // ISSUE
  // With two reads a pair the leading word keeps a free cycle after the last read of bin 2k+1, so that
  // a waiting ring write never finds two read cycles in a row. With three, the first leading word of the
  // next pair is read between the two last reads, and a ring write goes ahead of a leading read that
  // can still wait without delaying the next last read. A first pair that starts from idle spaces its
  // leading reads instead, because its last read must follow the line start by a fixed count, which
  // keeps the lanes' bins in merge order.
  // A line that starts with or after the odd read of the line before has no cycle left for a leading
  // read ahead of that read. It spaces its leading reads in the same way and skips the cycle after the
  // odd read, so that a ring write never meets two reads in a row. Its first last read then comes up to
  // two cycles late, by a count that rests on the start alone, which keeps the lanes in merge order.
  assign leading_free = READ_AHEAD || (since_last != 2'd0);
  assign leading_due = (stage == STAGE_LEADING) && (((since_last == 2'd0) && (word == 2'd0)) || (since_last == 2'd1));
  assign start_late_now = start_late || (line_start && ((stage == STAGE_LEADING) || odd_read));
  assign leading_spaced = (stage == STAGE_LEADING) && (since_last[1] || start_late_now);
  assign leading_stage = (stage == STAGE_LEADING) || (READ_AHEAD && (stage == STAGE_ODD) && (word == 2'd0) && !odd_read);
  assign leading_yield = leading_spaced ? (leading_q || (since_last == 2'd0)) : (write_waiting && !leading_due);
  assign issue_slot = line_start ? start_slot : window_slot;
  assign issue_pairs = line_start ? start_pairs : pairs_left;
  assign leading_read = enable && leading_stage && ((word != 2'd0) || line_open || line_start) && leading_free
                        && !(READ_AHEAD && leading_yield);
  assign even_read = enable && (stage == STAGE_EVEN) && (since_last == 2'd3) && !leading_q && paced;
  assign odd_read = enable && (stage == STAGE_ODD) && (since_last == 2'd3) && paced;
  assign read_valid = leading_read || even_read || odd_read;

  // BANK ADDRESSES
  // The window takes slot start + 4w + ((bank - start) mod 4) from each bank, which is one row further
  // for the banks below the start phase. A part word reads only the two banks that hold its taps,
  // and the other two stay free for a ring write.
  always_comb begin
    logic [1:0] read_word;
    logic [1:0] row;
    logic [3:0] slot;
    logic [7:0] pair;

    read_word = leading_read ? word : LAST_WORD;
    slot = odd_read ? odd_slot : issue_slot;
    if (odd_read)
      pair = odd_pair;
    else if (line_start)
      pair = 8'd0;
    else
      pair = pair_index;
    for (int bank = 0; bank < 4; bank++) begin
      row = slot[3:2] + read_word + ((2'(bank) < slot[1:0]) ? 2'd1 : 2'd0);
      read_addr[bank] = {row, pair};
      read_banks[bank] = !PART_WORD || leading_read || ((2'(bank) - slot[1:0]) <= 2'd1);
    end
  end

  // LINE STATE
  always_comb begin
    stage_next = stage;
    word_next = word;
    if (leading_read) begin
      if (word == LAST_LEADING) begin
        stage_next = STAGE_EVEN;
        word_next = 2'd0;
      end else begin
        word_next = word + 2'd1;
      end
    end
    if (even_read)
      stage_next = STAGE_ODD;
    if (odd_read)
      stage_next = STAGE_LEADING;
  end

  assign line_open_next = (leading_read && (word == 2'd0)) ? (issue_pairs != 8'd0) : (line_open || line_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_LEADING;
      word <= '0;
      line_open <= 1'b0;
      pairs_left <= '0;
      pair_index <= '0;
      window_slot <= '0;
      odd_slot <= '0;
      odd_pair <= '0;
      odd_stale <= 1'b0;
      in_flight <= '0;
      since_last <= 2'd3;
      line_ready <= 1'b0;
    end else begin
      stage <= stage_next;
      word <= word_next;
      line_open <= line_open_next;
      if (leading_read && (word == 2'd0))
        pairs_left <= issue_pairs - 8'd1;
      else if (line_start)
        pairs_left <= start_pairs;
      if (line_start)
        window_slot <= start_slot;
      if (line_start)
        pair_index <= '0;
      else if (even_read)
        pair_index <= pair_index + 8'd1;
      if (even_read) begin
        odd_slot <= window_slot;
        odd_pair <= pair_index;
      end
      if (odd_q2)
        odd_stale <= 1'b0;
      else if (line_start && ((stage == STAGE_ODD) || odd_q1))
        odd_stale <= 1'b1;
      in_flight <= in_flight + {1'b0, even_read || odd_read} - {1'b0, bin_taken};
      if (even_read || odd_read)
        since_last <= 2'd0;
      else if (since_last != 2'd3)
        since_last <= since_last + 2'd1;

      // A start sent in answer takes at least two edges, so it lands once the line's bin 2k has sampled
      // its weights. Bin 2k+1 may still be waiting for its read.
      line_ready <= enable && !line_open_next && (stage_next != STAGE_EVEN) && (word_next == 2'd0);
    end
  end

  if (READ_AHEAD) begin : g_late_start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        start_late <= 1'b0;
      else if (leading_read && (word == LAST_LEADING))
        start_late <= 1'b0;
      else if (line_start && ((stage == STAGE_LEADING) || odd_read))
        start_late <= 1'b1;
    end
  end else begin : g_start_on_time
    assign start_late = 1'b0;
  end

  assign odd_hold_load = even_q2;

  // MULTIPLIER CYCLES
  // Bin 2k runs both halves and bin 2k+1 its first half from the last read of bin 2k on. The
  // second half of bin 2k+1 follows its own read of the last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leading_q <= 1'b0;
      even_q1 <= 1'b0;
      even_q2 <= 1'b0;
      odd_q1 <= 1'b0;
      odd_q2 <= 1'b0;
      hold_q <= 1'b0;
      hold_load <= 1'b0;
      capture_leading <= 1'b0;
      last_read <= 1'b0;
      mult_valid <= 1'b0;
      mult_half <= 1'b0;
      mult_odd <= 1'b0;
      mult_tail <= 1'b0;
      window_phase <= '0;
    end else begin
      leading_q <= leading_read;
      even_q1 <= even_read;
      even_q2 <= even_q1;
      odd_q1 <= odd_read;
      odd_q2 <= odd_q1;
      // A leading word moves to the hold registers on the edge before the next read overwrites it.
      if (read_valid)
        capture_leading <= leading_read;
      hold_q <= read_valid && capture_leading;
      hold_load <= hold_q;
      last_read <= even_read || odd_read;
      mult_valid <= even_read || even_q1 || even_q2 || odd_q2;
      mult_half <= even_q2 || odd_q2;
      mult_odd <= even_q1 || odd_q2;
      mult_tail <= odd_q2 && (odd_stale || line_start);
      window_phase <= odd_q2 ? odd_slot[1:0] : window_slot[1:0];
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

  // The weights of bin 2k change only after its second half has sampled them.
  a_line_start_ready: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    line_start |-> (!line_open && (stage != STAGE_EVEN) && (word == 2'd0) && !even_q1 && !even_q2)
  );

  a_pace_count: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    bin_taken |-> (in_flight != 2'd0)
  );

  a_read_spacing: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (even_read || odd_read) |-> (since_last == 2'd3)
  );
`endif

endmodule
