// Cubic Farrow interpolator in Horner form, five pipeline stages.
module farrow (
  input  logic             clk,
  input  logic [3:0][31:0] taps,        // x[w-1] to x[w+2], Q in 31:16, I in 15:0
  input  logic [7:0]       mu,
  output logic [31:0]      result
);

  // MU PIPELINE
  logic [7:0] mu_1;
  logic [7:0] mu_2;
  logic [7:0] mu_3;

  always_ff @(posedge clk) begin
    mu_1 <= mu;
    mu_2 <= mu_1;
    mu_3 <= mu_2;
  end

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] x_before;
    logic signed [15:0] x_0;
    logic signed [15:0] x_1;
    logic signed [15:0] x_2;
    logic signed [8:0]  m_2;
    logic signed [8:0]  m_3;
    logic signed [8:0]  m_4;

    assign x_before = taps[0][16*part +: 16];
    assign x_0      = taps[1][16*part +: 16];
    assign x_1      = taps[2][16*part +: 16];
    assign x_2      = taps[3][16*part +: 16];
    assign m_2      = {1'b0, mu_1};
    assign m_3      = {1'b0, mu_2};
    assign m_4      = {1'b0, mu_3};

    // COEFFICIENTS
    logic signed [18:0] a3_1;
    logic signed [19:0] a2_1;
    logic signed [16:0] a1_1;
    logic signed [15:0] x0_1;

    always_ff @(posedge clk) begin
      a3_1 <= 19'(x_2) - 19'(x_before) + 19'sd3 * (19'(x_0) - 19'(x_1));
      a2_1 <= 20'sd2 * 20'(x_before) - 20'sd5 * 20'(x_0) + 20'sd4 * 20'(x_1) - 20'(x_2);
      a1_1 <= 17'(x_1) - 17'(x_before);
      x0_1 <= x_0;
    end

    // T2 STAGE
    logic signed [28:0] t2_2;
    logic signed [16:0] a1_2;
    logic signed [15:0] x0_2;

    always_ff @(posedge clk) begin
      t2_2 <= 29'(a3_1) * 29'(m_2) + 29'(a2_1) * 29'sd256;
      a1_2 <= a1_1;
      x0_2 <= x0_1;
    end

    // T1 STAGE
    logic signed [36:0] t1_3;
    logic signed [15:0] x0_3;

    always_ff @(posedge clk) begin
      t1_3 <= 37'(t2_2) * 37'(m_3) + 37'(a1_2) * 37'sd65536;
      x0_3 <= x0_2;
    end

    // T0 STAGE
    logic signed [44:0] t0_4;

    always_ff @(posedge clk) begin
      t0_4 <= 45'(t1_3) * 45'(m_4) + 45'(x0_3) * 45'sd33554432;
    end

    // ROUND AND SATURATE
    logic signed [19:0] rounded;

    assign rounded = 20'((t0_4 + 45'sd16777216) >>> 25);

    always_ff @(posedge clk) begin
      if (rounded > 20'sd32767) begin
        result[16*part +: 16] <= 16'h7FFF;
      end else if (rounded < -20'sd32768) begin
        result[16*part +: 16] <= 16'h8000;
      end else begin
        result[16*part +: 16] <= rounded[15:0];
      end
    end
  end

endmodule
