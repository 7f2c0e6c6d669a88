`timescale 1ns/1ps

// BINDS
// By module name, so that each netlist of the lane and the top takes the probes under its own hierarchy.
bind moco_lane moco_tb_lane_probe u_latency_probe (
  .clk      (clk),
  .rst_n    (rst_n),
  .wr_valid (wr_valid),
  .wr_slot  (wr_slot),
  .wr_bin   (wr_bin),
  .wr_data  (wr_data)
);

bind RM_IHPSG13_1P_1024x64_c2_bm_bist moco_tb_bank_probe u_latency_probe (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_WEN     (A_WEN),
  .A_REN     (A_REN),
  .A_ADDR    (A_ADDR),
  .A_DIN     (A_DIN),
  .A_BM      (A_BM),
  .A_BIST_EN (A_BIST_EN)
);

// LANE WRITE PORT
module moco_tb_lane_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        wr_valid,
  input logic [3:0]  wr_slot,
  input logic [8:0]  wr_bin,
  input logic [31:0] wr_data
);

  int lane;

  initial lane = moco_tb_pins::path_number($sformatf("%m"), "u_lane");

  always @(posedge clk) begin
    moco_tb_pins::access_t access;

    if (moco_tb_pins::recording && rst_n === 1'b1 && wr_valid === 1'b1) begin
      access.at = $realtime;
      access.lane = lane;
      access.bank = -1;
      access.write = 1'b1;
      access.slot = wr_slot;
      access.bin = wr_bin;
      access.data = wr_data;
      moco_tb_pins::accesses.push_back(access);
    end
  end

endmodule

// RING BANK PINS
module moco_tb_bank_probe (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [9:0]  A_ADDR,
  input logic [63:0] A_DIN,
  input logic [63:0] A_BM,
  input logic        A_BIST_EN
);

  int lane;
  int bank;

  initial begin
    lane = moco_tb_pins::path_number($sformatf("%m"), "u_lane");
    bank = moco_tb_pins::path_number($sformatf("%m"), "g_bank[");
  end

  always @(posedge A_CLK) begin
    moco_tb_pins::access_t access;

    if (moco_tb_pins::recording && A_BIST_EN === 1'b0 && A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)) begin
      access.at = $realtime;
      access.lane = lane;
      access.bank = bank;
      access.write = A_WEN === 1'b1;
      access.address = A_ADDR;
      access.mask = A_BM;
      access.data = A_BM[63] ? A_DIN[63:32] : A_DIN[31:0];
      moco_tb_pins::accesses.push_back(access);
    end
  end

endmodule
