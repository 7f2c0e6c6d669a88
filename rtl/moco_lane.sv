// Hardened lane: the ping ring and tap sums for every fourth range bin.
module moco_lane
  import moco_pkg::*;
(
  input  logic        clk,
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,          // also disables the assertions, which the linter counts as a synchronous use
  // verilator lint_on SYNCASYNCNET

  // RING WRITES
  input  logic        wr_valid,
  input  logic [3:0]  wr_slot,
  input  logic [8:0]  wr_bin,
  input  logic [31:0] wr_data,

  // LINES
  input  logic        line_valid,
  output logic        line_ready,
  input  logic [3:0]  line_slot,
  input  logic [7:0]  line_pairs,

  // WEIGHTS
  input  logic        weight_valid,
  input  logic [3:0]  weight_tap,
  input  logic [15:0] weight_data,

  // OUTPUT
  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_credit,

  // MEMORY TEST
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail,

  // TEST
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,        // chains are stitched in the layout
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  localparam int ACC_W = 32 + $clog2(TAPS);

  logic                  wr_valid_q;
  logic [3:0]            wr_slot_q;
  logic [8:0]            wr_bin_q;
  logic [31:0]           wr_data_q;
  logic                  line_valid_q;
  logic [3:0]            line_slot_q;
  logic [7:0]            line_pairs_q;
  logic                  weight_valid_q;
  logic [3:0]            weight_tap_q;
  logic [15:0]           weight_data_q;
  logic                  out_credit_q;
  logic                  bist_en_q;
  logic                  mode_load;
  logic                  bist_mode;
  logic                  line_start;

  logic                  write_valid;
  logic [3:0]            write_slot;
  logic [8:0]            write_bin;
  logic [31:0]           write_data;
  logic                  read_valid;
  logic [3:0][9:0]       read_addr;
  logic [3:0]            read_banks;
  logic                  write_blocked;
  logic                  last_read;
  logic [3:0][63:0]      capture;
  logic                  ring_bist_done;
  logic                  ring_bist_fail;

  logic                  mult_valid;
  logic                  mult_half;
  logic                  mult_odd;
  logic                  mult_tail;
  logic                  hold_load;
  logic                  odd_hold_load;
  logic [1:0]            window_phase;
  logic [TAPS-1:0][15:0] weight;
  logic                  sum_valid;
  logic                  sum_odd;
  logic [ACC_W-1:0]      sum_i;
  logic [ACC_W-1:0]      sum_q;
  logic                  round_valid;
  logic [31:0]           round_data;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
      line_valid_q <= 1'b0;
      weight_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      line_valid_q <= line_valid;
      weight_valid_q <= weight_valid;
      out_credit_q <= out_credit;
    end
  end

  // The write bus is shared by the four lanes, so each takes its payload only for its own bins.
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_slot_q <= wr_slot;
      wr_bin_q <= wr_bin;
      wr_data_q <= wr_data;
    end
    line_slot_q <= line_slot;
    line_pairs_q <= line_pairs;
    weight_tap_q <= weight_tap;
    weight_data_q <= weight_data;
    bist_en_q <= bist_en;
  end

  // MODE
  // The mode pin is taken in reset and on the first edge after it, on the same edges as the macros
  // take it. The test engine waits one more edge so that the macros see no access around the change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mode_load <= 1'b1;
    else
      mode_load <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (mode_load)
      bist_mode <= bist_en_q;
  end

  assign line_start = line_valid_q && !bist_mode;

  // WRITE PATH
  lane_write_buffer u_write_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (wr_valid_q && !bist_mode),
    .in_slot     (wr_slot_q),
    .in_bin      (wr_bin_q),
    .in_data     (wr_data_q),
    .banks_busy  (write_blocked),
    .write_valid (write_valid),
    .write_slot  (write_slot),
    .write_bin   (write_bin),
    .write_data  (write_data)
  );

  // A write waits only while a read takes the bank of its slot.
  assign write_blocked = read_valid && read_banks[write_slot[1:0]];

  // READ SCHEDULE
  lane_read_sequencer u_read_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (!bist_mode),
    .line_start    (line_start),
    .start_slot    (line_slot_q),
    .start_pairs   (line_pairs_q),
    .line_ready    (line_ready),
    .read_valid    (read_valid),
    .read_addr     (read_addr),
    .read_banks    (read_banks),
    .last_read     (last_read),
    .mult_valid    (mult_valid),
    .mult_half     (mult_half),
    .mult_odd      (mult_odd),
    .mult_tail     (mult_tail),
    .hold_load     (hold_load),
    .odd_hold_load (odd_hold_load),
    .window_phase  (window_phase),
    .bin_taken     (out_credit_q),
    .write_waiting (write_valid)
  );

  // PING RING
  lane_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .bist_request (bist_en_q),
    .bist_mode    (bist_mode && !mode_load),
    .read_valid   (read_valid),
    .read_addr    (read_addr),
    .read_banks   (read_banks),
    .write_valid  (write_valid),
    .write_slot   (write_slot),
    .write_bin    (write_bin),
    .write_data   (write_data),
    .capture      (capture),
    .bist_done    (ring_bist_done),
    .bist_fail    (ring_bist_fail)
  );

  // WEIGHTS
  lane_weights u_weights (
    .clk          (clk),
    .test_mode    (test_mode),
    .weight_write (weight_valid_q && !bist_mode),
    .weight_tap   (weight_tap_q),
    .weight_data  (weight_data_q),
    .line_start   (line_start),
    .start_phase  (line_slot_q[1:0]),
    .weight       (weight)
  );

  // TAP SUM
  lane_tap_sum #(
    .ACC_W (ACC_W)
  ) u_tap_sum (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .capture       (capture),
    .hold_load     (hold_load),
    .odd_hold_load (odd_hold_load),
    .window_phase  (window_phase),
    .weight        (weight),
    .line_start    (line_start),
    .mult_valid    (mult_valid),
    .mult_half     (mult_half),
    .mult_odd      (mult_odd),
    .mult_tail     (mult_tail),
    .sum_valid     (sum_valid),
    .sum_odd       (sum_odd),
    .sum_i         (sum_i),
    .sum_q         (sum_q)
  );

  // Every bin has its own last read, so the bin's parity is not needed after rounding.
  // verilator lint_off PINCONNECTEMPTY
  lane_round #(
    .ACC_W (ACC_W)
  ) u_round (
    .clk         (clk),
    .rst_n       (rst_n),
    .sum_valid   (sum_valid),
    .sum_odd     (sum_odd),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .round_valid (round_valid),
    .round_odd   (),
    .round_data  (round_data)
  );
  // verilator lint_on PINCONNECTEMPTY

  // OUTPUT REGISTER
  // The read pace keeps at most three bins between the banks and the merge, against its four
  // entries for the lane, so a rounded bin always leaves on the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= round_valid;
  end

  always_ff @(posedge clk) begin
    if (round_valid)
      out_data <= round_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= ring_bist_done;
      bist_fail <= ring_bist_fail;
    end
  end

  assign scan_out = 2'b00;

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // LATENCY BOUND
  // The round register takes every bin five edges after the edge that reads its own last word, and
  // the output register follows the bin's last read by six edges.
  a_bin_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    round_valid |-> $past(last_read, 6)
  );

  // A reset in between clears the bin, so the reverse check waits seven edges after one.
  logic [2:0] edges_in_run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      edges_in_run <= '0;
    else if (edges_in_run != 3'd7)
      edges_in_run <= edges_in_run + 3'd1;
  end

  a_last_read_latency: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    ((edges_in_run == 3'd7) && $past(last_read, 7)) |-> out_valid
  );

  // CREDITS
  // Bins sent less credits returned never pass the merge's entries for the lane.
  int unsigned unreturned;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unreturned <= 0;
    else
      unreturned <= unreturned + 32'(out_valid) - 32'(out_credit_q);
  end

  a_credit_bound: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    unreturned <= LANE_CREDITS
  );
`endif

endmodule
