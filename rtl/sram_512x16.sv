// Kernel memory on the 512x16 single-port macro with its BIST port.
module sram_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  input  logic [15:0] bm,
  output logic [15:0] dout,         // word read on edge t, held from edge t+1 until the next read

  // BIST PORT
  input  logic        bist_mode,    // taken in reset and on the first edge after it
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm
);

  logic [1:0]  reset_hold;
  logic        macro_clk;
  logic        bist_select;
  logic        read_done;
  logic        capture_clk;
  logic [15:0] macro_dout;

  // MACRO CLOCK
  // The gate stays open during reset and two cycles after it, so the macro sees idle edges around a
  // change of A_BIST_EN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_hold <= 2'b11;
    else
      reset_hold <= {reset_hold[0], 1'b0};
  end

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (reset_hold[1] || men || bist_men),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  // BIST SELECT
  // Loaded only up to the first edge after reset. Both ports must keep their enables low until the
  // edge after that, which the gate keeps open.
  always_ff @(posedge clk) begin
    if (reset_hold[0])
      bist_select <= bist_mode;
  end

  // MACRO
  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // READ CAPTURE
  // Read data arrives late in the cycle, so every bit goes straight into a flop on a gated clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= bist_select ? (bist_men && bist_ren) : (men && ren);
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    dout <= macro_dout;
  end

  // MODE CHANGE RULE
`ifndef SYNTHESIS
  // From a random start the reset flops take their value only at the first clock edge, so
  // the rule is checked once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge macro_clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  a_bist_select_idle: assert property (
    @(posedge macro_clk) disable iff (!rst_n || !reset_seen)
    (bist_select != $past(bist_select)) |-> (!men && !bist_men && !$past(men) && !$past(bist_men))
  );
`endif

endmodule
