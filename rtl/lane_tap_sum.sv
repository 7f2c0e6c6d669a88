// Tap multipliers, adder tree and the accumulators of a local bin pair.
module lane_tap_sum
  import moco_pkg::*;
#(
  parameter int ACC_W = 35
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // CAPTURED BANK WORDS
  input  logic [3:0][63:0]      capture,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  hold_load,      // unread when every word fills one half (TAPS 8)
  input  logic                  odd_hold_load,  // read only with three words a pair (TAPS 10 and 12)
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]            window_phase,

  // WEIGHTS AND SCHEDULE
  input  logic [TAPS-1:0][15:0] weight,
  input  logic                  line_start,     // the current weights change on this edge
  input  logic                  mult_valid,
  input  logic                  mult_half,
  input  logic                  mult_odd,
  input  logic                  mult_tail,

  // BIN SUMS
  output logic                  sum_valid,
  output logic                  sum_odd,
  output logic [ACC_W-1:0]      sum_i,
  output logic [ACC_W-1:0]      sum_q
);

  localparam int R = READ_CYCLES;
  localparam int HALF = TAPS / 2;
  localparam int FULL_WORDS = TAPS / 4;

  // A half takes its taps from the word captured last and, where it spans two words, from the word
  // before it, which is kept in a hold register.
  function automatic bit entry_from_hold(int entry);
    return (entry < 4 * FULL_WORDS) && ((entry / 4) != (R - 2 + entry / HALF));
  endfunction

  function automatic bit bank_needs_hold(int bank);
    bit needed;
    needed = 1'b0;
    for (int entry = 0; entry < TAPS; entry++) begin
      if (entry_from_hold(entry) && (entry % 4 == bank))
        needed = 1'b1;
    end
    return needed;
  endfunction

  // With three words a pair the hold registers take the first word of the next pair before the odd read,
  // so the second half of bin 2k+1 finds its part of the middle word in a register of its own.
  function automatic bit entry_from_odd_hold(int entry);
    return (R > 2) && (entry >= HALF) && entry_from_hold(entry);
  endfunction

  function automatic bit bank_needs_odd_hold(int bank);
    bit needed;
    needed = 1'b0;
    for (int entry = 0; entry < TAPS; entry++) begin
      if (entry_from_odd_hold(entry) && (entry % 4 == bank))
        needed = 1'b1;
    end
    return needed;
  endfunction

  logic [3:0][63:0]      hold;
  logic [3:0][31:0]      odd_hold;
  logic [HALF-1:0][15:0] tail;
  logic                  tail_clk;
  logic [TAPS-1:0][63:0] source;
  logic                  partial_clk;
  logic                  stage1_valid;
  logic                  stage1_half;
  logic                  stage1_odd;
  logic                  stage2_valid;
  logic                  stage2_half;
  logic                  stage2_odd;
  logic [HALF-1:0][24:0] low_i;
  logic [HALF-1:0][23:0] high_i;
  logic [HALF-1:0][24:0] low_q;
  logic [HALF-1:0][23:0] high_q;
  logic [ACC_W-1:0]      tree_i;
  logic [ACC_W-1:0]      tree_q;
  logic [ACC_W-1:0]      half_i;
  logic [ACC_W-1:0]      half_q;
  logic [ACC_W-1:0]      acc_i [2];
  logic [ACC_W-1:0]      acc_q [2];

  // HOLD REGISTERS
  for (genvar bank = 0; bank < 4; bank++) begin : g_hold
    if (bank_needs_hold(bank)) begin : g_used
      logic        hold_clk;
      logic [63:0] value;

      clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (test_mode),
        .gated_clk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        value <= capture[bank];
      end

      assign hold[bank] = value;
    end else begin : g_unused
      assign hold[bank] = '0;
    end

    if (bank_needs_odd_hold(bank)) begin : g_odd
      logic        odd_clk;
      logic [31:0] value;

      clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_hold_load),
        .test_enable (test_mode),
        .gated_clk   (odd_clk)
      );

      always_ff @(posedge odd_clk) begin
        value <= capture[bank][63:32];
      end

      assign odd_hold[bank] = value;
    end else begin : g_odd_unused
      assign odd_hold[bank] = '0;
    end
  end

  // TAIL WEIGHTS
  // The next line may start while bin 2k+1 of the last pair still waits for its read, so its second
  // half keeps the weights that the start replaced.
  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (line_start),
    .test_enable (test_mode),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= weight[TAPS-1:HALF];
  end

  // SOURCE OF EACH ENTRY
  // Full words feed entry e from bank e mod 4. A part word holds taps in its first two window
  // positions, so its entries follow the window start.
  for (genvar entry = 0; entry < TAPS; entry++) begin : g_source
    localparam bit PART = (entry >= 4 * FULL_WORDS);
    localparam bit FROM_HOLD = entry_from_hold(entry);
    localparam bit FROM_ODD_HOLD = entry_from_odd_hold(entry);
    localparam int BANK = entry % 4;

    assign source[entry] = PART ? capture[window_phase + 2'(BANK)]
                                : (FROM_ODD_HOLD ? {odd_hold[BANK], hold[BANK][31:0]} : (FROM_HOLD ? hold[BANK] : capture[BANK]));
  end

  // PIPELINE CONTROL
  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (mult_valid),
    .test_enable (test_mode),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_half <= 1'b0;
      stage1_odd <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_half <= 1'b0;
      stage2_odd <= 1'b0;
      sum_valid <= 1'b0;
      sum_odd <= 1'b0;
    end else begin
      stage1_valid <= mult_valid;
      stage1_half <= mult_half;
      stage1_odd <= mult_odd;
      stage2_valid <= stage1_valid;
      stage2_half <= stage1_half;
      stage2_odd <= stage1_odd;
      sum_valid <= stage2_valid && stage2_half;
      sum_odd <= stage2_odd;
    end
  end

  // MULTIPLIERS
  for (genvar tap = 0; tap < HALF; tap++) begin : g_tap
    logic [63:0] word;
    logic [31:0] sample;
    logic [15:0] tap_weight;

    assign word = mult_half ? source[HALF + tap] : source[tap];
    assign sample = mult_odd ? word[63:32] : word[31:0];
    assign tap_weight = mult_half ? (mult_tail ? tail[tap] : weight[HALF + tap]) : weight[tap];

    lane_multiplier u_multiplier_i (
      .clk          (partial_clk),
      .sample       (sample[15:0]),
      .weight       (tap_weight),
      .low_product  (low_i[tap]),
      .high_product (high_i[tap])
    );

    lane_multiplier u_multiplier_q (
      .clk          (partial_clk),
      .sample       (sample[31:16]),
      .weight       (tap_weight),
      .low_product  (low_q[tap]),
      .high_product (high_q[tap])
    );
  end

  // ADDER TREE
  // The tree completes the multiplies, adding both partial products of every tap in the half.
  always_comb begin
    tree_i = '0;
    tree_q = '0;
    for (int tap = 0; tap < HALF; tap++) begin
      tree_i = tree_i + (ACC_W'($signed(high_i[tap])) <<< 8) + ACC_W'($signed(low_i[tap]));
      tree_q = tree_q + (ACC_W'($signed(high_q[tap])) <<< 8) + ACC_W'($signed(low_q[tap]));
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      half_i <= tree_i;
      half_q <= tree_q;
    end
  end

  // ACCUMULATORS
  // The first half of a bin starts its accumulator and the second half completes it.
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      acc_i[stage2_odd] <= half_i + (stage2_half ? acc_i[stage2_odd] : '0);
      acc_q[stage2_odd] <= half_q + (stage2_half ? acc_q[stage2_odd] : '0);
    end
  end

  assign sum_i = acc_i[sum_odd];
  assign sum_q = acc_q[sum_odd];

endmodule
