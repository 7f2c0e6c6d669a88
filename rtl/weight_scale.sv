// Weight multiply by the reciprocal, rounding and clamp to Q2.14, sent tap by tap.
module weight_scale
  import moco_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // LINE FROM THE RECIPROCAL
  input  logic                 load,
  input  logic [TAPS*16-1:0]   load_raw,
  input  logic [32:0]          load_reciprocal,
  input  logic                 load_zero,
  input  logic [15:0]          load_first,
  output logic                 busy,
  output logic [15:0]          first,

  // LINE ISSUE
  output logic                 weights_sent,     // every tap of the held line is on its way
  input  logic                 line_issued,

  // WEIGHT BUS
  output logic                 weight_valid,
  output logic [3:0]           weight_tap,
  output logic [15:0]          weight_data
);

  // The 33-bit reciprocal is taken in four 9-bit pieces, one a cycle, to keep the multiplier small.
  localparam int PIECE = 9;
  localparam int PIECES = 4;

  logic [TAPS*16-1:0] raw;
  logic [35:0]        reciprocal;
  logic               zero;
  logic               stepping;
  logic [3:0]         step_tap;
  logic [1:0]         step_piece;

  // LINE RECORD AND STEP COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      raw <= '0;
      reciprocal <= '0;
      zero <= 1'b0;
      first <= '0;
      stepping <= 1'b0;
      step_tap <= '0;
      step_piece <= '0;
    end else begin
      if (load) begin
        busy <= 1'b1;
        raw <= load_raw;
        reciprocal <= {3'b000, load_reciprocal};
        zero <= load_zero;
        first <= load_first;
        stepping <= 1'b1;
        step_tap <= '0;
        step_piece <= '0;
      end else begin
        if (line_issued)
          busy <= 1'b0;
        if (stepping) begin
          step_piece <= step_piece + 2'd1;
          if (step_piece == 2'(PIECES - 1)) begin
            step_tap <= step_tap + 4'd1;
            if (step_tap == 4'(TAPS - 1))
              stepping <= 1'b0;
          end
        end
      end
    end
  end

  // OPERANDS
  logic [15:0]        selected_raw;

  always_comb begin
    selected_raw = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (step_tap == 4'(tap))
        selected_raw = raw[16*tap +: 16];
    end
  end

  logic               operand_valid;
  logic [3:0]         operand_tap;
  logic [1:0]         operand_piece;
  logic signed [15:0] operand_raw;
  logic [PIECE-1:0]   operand_factor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_tap <= '0;
      operand_piece <= '0;
      operand_raw <= '0;
      operand_factor <= '0;
    end else begin
      operand_valid <= stepping;
      operand_tap <= step_tap;
      operand_piece <= step_piece;
      operand_raw <= selected_raw;
      operand_factor <= reciprocal[PIECE*step_piece +: PIECE];
    end
  end

  // PARTIAL PRODUCT
  logic               product_valid;
  logic [3:0]         product_tap;
  logic [1:0]         product_piece;
  logic signed [25:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_tap <= '0;
      product_piece <= '0;
      product <= '0;
    end else begin
      product_valid <= operand_valid;
      product_tap <= operand_tap;
      product_piece <= operand_piece;
      product <= operand_raw * $signed({1'b0, operand_factor});
    end
  end

  // ACCUMULATE
  // The rounding constant 2^17 seeds the sum with the first piece.
  logic signed [48:0] accumulator;
  logic signed [48:0] accumulator_base;
  logic signed [48:0] accumulator_next;
  logic               total_valid;
  logic [3:0]         total_tap;

  assign accumulator_base = (product_piece == 2'd0) ? 49'sd131072 : accumulator;
  assign accumulator_next = accumulator_base + (49'(product) <<< (PIECE * product_piece));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      total_valid <= 1'b0;
      total_tap <= '0;
    end else begin
      total_valid <= product_valid && (product_piece == 2'(PIECES - 1));
      total_tap <= product_tap;
      if (product_valid)
        accumulator <= accumulator_next;
    end
  end

  // ROUND AND CLAMP
  logic signed [30:0] scaled;
  logic [15:0]        clamped;

  assign scaled = 31'(accumulator >>> 18);

  always_comb begin
    if (zero)
      clamped = 16'd0;
    else if (scaled > 31'sd32767)
      clamped = 16'h7FFF;
    else if (scaled < -31'sd32768)
      clamped = 16'h8000;
    else
      clamped = scaled[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_tap <= '0;
      weight_data <= '0;
      weights_sent <= 1'b0;
    end else begin
      weight_valid <= total_valid;
      weight_tap <= total_tap;
      weight_data <= clamped;
      if (load || line_issued)
        weights_sent <= 1'b0;
      else if (total_valid && total_tap == 4'(TAPS - 1))
        weights_sent <= 1'b1;
    end
  end

endmodule
