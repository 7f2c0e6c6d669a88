// Phase rotator by the conjugate of a[n], four pipeline stages after the table lookup.
module rotator (
  input  logic        clk,
  input  logic [9:0]  angle,      // two cycles ahead of sample
  input  logic [31:0] sample,     // Q in 31:16, I in 15:0
  output logic [31:0] result
);

  // TABLE LOOKUP
  logic [14:0] direct;
  logic [14:0] mirror;
  logic [14:0] direct_q;
  logic [14:0] mirror_q;
  logic [1:0]  quadrant_q;

  sine_table u_direct (
    .index (angle[7:0]),
    .value (direct)
  );

  sine_table u_mirror (
    .index (~angle[7:0]),
    .value (mirror)
  );

  always_ff @(posedge clk) begin
    direct_q   <= direct;
    mirror_q   <= mirror;
    quadrant_q <= angle[9:8];
  end

  // QUADRANT
  // cosv(a) = sinv(a + 256), so its quadrant is one on from that of sinv
  logic [14:0]        sine_magnitude;
  logic [14:0]        cosine_magnitude;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign sine_magnitude   = quadrant_q[0] ? mirror_q : direct_q;
  assign cosine_magnitude = quadrant_q[0] ? direct_q : mirror_q;

  always_ff @(posedge clk) begin
    sine   <= quadrant_q[1] ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
    cosine <= (quadrant_q[1] ^ quadrant_q[0]) ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
  end

  // PARTIAL PRODUCTS
  // Each 16 x 16 product is split at bit 8 of the coefficient to fit the clock.
  logic signed [15:0] in_i;
  logic signed [15:0] in_q;
  logic signed [8:0]  cosine_low;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  cosine_high;
  logic signed [7:0]  sine_high;

  assign in_i        = sample[15:0];
  assign in_q        = sample[31:16];
  assign cosine_low  = {1'b0, cosine[7:0]};
  assign sine_low    = {1'b0, sine[7:0]};
  assign cosine_high = cosine[15:8];
  assign sine_high   = sine[15:8];

  logic signed [23:0] i_cos_high;
  logic signed [23:0] i_cos_low;
  logic signed [23:0] q_sin_high;
  logic signed [23:0] q_sin_low;
  logic signed [23:0] q_cos_high;
  logic signed [23:0] q_cos_low;
  logic signed [23:0] i_sin_high;
  logic signed [23:0] i_sin_low;

  always_ff @(posedge clk) begin
    i_cos_high <= 24'(in_i) * 24'(cosine_high);
    i_cos_low  <= 24'(in_i) * 24'(cosine_low);
    q_sin_high <= 24'(in_q) * 24'(sine_high);
    q_sin_low  <= 24'(in_q) * 24'(sine_low);
    q_cos_high <= 24'(in_q) * 24'(cosine_high);
    q_cos_low  <= 24'(in_q) * 24'(cosine_low);
    i_sin_high <= 24'(in_i) * 24'(sine_high);
    i_sin_low  <= 24'(in_i) * 24'(sine_low);
  end

  // PRODUCTS
  logic signed [31:0] i_cos;
  logic signed [31:0] q_sin;
  logic signed [31:0] q_cos;
  logic signed [31:0] i_sin;

  always_ff @(posedge clk) begin
    i_cos <= 32'(i_cos_high) * 32'sd256 + 32'(i_cos_low);
    q_sin <= 32'(q_sin_high) * 32'sd256 + 32'(q_sin_low);
    q_cos <= 32'(q_cos_high) * 32'sd256 + 32'(q_cos_low);
    i_sin <= 32'(i_sin_high) * 32'sd256 + 32'(i_sin_low);
  end

  // SUMS WITH ROUNDING
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= i_cos + q_sin + 32'sd16384;
    sum_q <= q_cos - i_sin + 32'sd16384;
  end

  // SATURATE
  logic signed [16:0] scaled_i;
  logic signed [16:0] scaled_q;

  assign scaled_i = 17'(sum_i >>> 15);
  assign scaled_q = 17'(sum_q >>> 15);

  always_ff @(posedge clk) begin
    result[15:0]  <= (scaled_i > 17'sd32767) ? 16'h7FFF : (scaled_i < -17'sd32768) ? 16'h8000 : scaled_i[15:0];
    result[31:16] <= (scaled_q > 17'sd32767) ? 16'h7FFF : (scaled_q < -17'sd32768) ? 16'h8000 : scaled_q[15:0];
  end

endmodule
