`timescale 1ns/1ps

module bist_fault;

  // STUCK BITS
  // A bit of a memory array cannot be forced, so the stuck bit is written again after every clk
  // edge. The reads of the next edge see it. Each lane has its bit in another bank.
  always @(negedge moco_tb.clk) begin : stuck_bits
    case (moco_tb.faulty_memory)
      0: moco_tb.dut.u_lane0.u_ring.g_bank[0].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5][0] = 1'b1;
      1: moco_tb.dut.u_lane1.u_ring.g_bank[1].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[613][37] = 1'b0;
      2: moco_tb.dut.u_lane2.u_ring.g_bank[2].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[1023][63] = 1'b1;
      3: moco_tb.dut.u_lane3.u_ring.g_bank[3].u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[260][31] = 1'b0;
      4: moco_tb.dut.u_regrid.u_kernel.u_memory.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[301][10] = 1'b1;
      default: ;
    endcase
  end

endmodule
