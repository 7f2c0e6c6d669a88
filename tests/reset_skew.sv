`timescale 1ns/1ps

bind moco_tb moco_tb_reset_skew u_reset_skew ();

module moco_tb_reset_skew;

  localparam realtime ENABLE_SKEW = 0.5;     // ns by which the kernel macro enables clear late

  // AHB SLAVE
  // The flops named by the armed skew keep the value that they held before rst_n fell. Each is set
  // back 0.1 ns after the edge, when nothing samples it, and released, so the design goes on from it.
  logic [1:0] state_before;
  logic       error_before;
  logic [1:0] state_after;
  bit         kept;

  always @(negedge moco_tb.hclk) begin : request_seen
    if (moco_tb_skew::armed inside {moco_tb_skew::BRIDGE_REQUEST_LATE, moco_tb_skew::STATE_SPLIT_ERROR,
                                    moco_tb_skew::STATE_SPLIT_OKAY} && moco_tb.dut.u_ahb.bridge_req === 1'b1)
      moco_tb_skew::access_seen = 1;
  end

  always @(negedge moco_tb.rst_n) begin : bridge_skew
    if (moco_tb_skew::armed inside {moco_tb_skew::BRIDGE_REQUEST_LATE, moco_tb_skew::STATE_SPLIT_ERROR,
                                    moco_tb_skew::STATE_SPLIT_OKAY} && moco_tb_skew::access_seen) begin
      state_before = moco_tb.dut.u_ahb.state;
      error_before = moco_tb.dut.u_ahb.error_q;
      @(posedge moco_tb.hclk);
      #0.1;

      // Bridge request
      if (moco_tb_skew::armed == moco_tb_skew::BRIDGE_REQUEST_LATE) begin
        force moco_tb.dut.u_ahb.bridge_req = 1'b1;
        #1.0;
        release moco_tb.dut.u_ahb.bridge_req;
        kept = moco_tb.dut.u_ahb.bridge_req === 1'b1;
      end

      // State bit 0, and the error flag. Only hresp reads the error flag, and it loads 0 again at the
      // next edge, from FINISH. Its force is held across that edge, because Verilator returns this
      // released variable to its last assigned value instead of keeping the forced one.
      if (moco_tb_skew::armed != moco_tb_skew::BRIDGE_REQUEST_LATE) begin
        state_after = {moco_tb.dut.u_ahb.state[1], state_before[0]};
        case (state_after)
          2'b00: force moco_tb.dut.u_ahb.state = moco_tb.dut.u_ahb.IDLE;
          2'b01: force moco_tb.dut.u_ahb.state = moco_tb.dut.u_ahb.REQUEST;
          2'b10: force moco_tb.dut.u_ahb.state = moco_tb.dut.u_ahb.ERROR_FIRST;
          default: force moco_tb.dut.u_ahb.state = moco_tb.dut.u_ahb.FINISH;
        endcase
        if (moco_tb_skew::armed == moco_tb_skew::STATE_SPLIT_OKAY)
          force moco_tb.dut.u_ahb.error_q = 1'b0;
        #1.0;
        release moco_tb.dut.u_ahb.state;
        kept = moco_tb.dut.u_ahb.state === state_after
               && (moco_tb_skew::armed != moco_tb_skew::STATE_SPLIT_OKAY || moco_tb.hresp === error_before);
      end

      // A value that the simulator did not keep leaves the count unchanged, so the test fails.
      if (kept)
        moco_tb_skew::applied++;
      $display("skew: %s at the hclk edge after the rst_n fall%s", moco_tb_skew::armed.name(),
               kept ? "" : ", but the simulator did not keep the values");
      if (moco_tb_skew::armed == moco_tb_skew::STATE_SPLIT_OKAY) begin
        @(posedge moco_tb.hclk);
        #0.1;
        release moco_tb.dut.u_ahb.error_q;
      end
    end
  end

  // KERNEL PORT
  // The enables stay high for ENABLE_SKEW after the rst_n fall, so the macro edge inside that time
  // sees them with the address and data registers already reset.
  always @(negedge moco_tb.clk) begin : kernel_write_seen
    if (moco_tb_skew::armed == moco_tb_skew::KERNEL_ENABLES_LATE && moco_tb.dut.u_regrid.u_kernel.port_men === 1'b1
        && moco_tb.dut.u_regrid.u_kernel.port_wen === 1'b1)
      moco_tb_skew::access_seen = 1;
  end

  always @(negedge moco_tb.rst_n) begin : kernel_skew
    if (moco_tb_skew::armed == moco_tb_skew::KERNEL_ENABLES_LATE && moco_tb_skew::access_seen) begin
      force moco_tb.dut.u_regrid.u_kernel.port_men = 1'b1;
      force moco_tb.dut.u_regrid.u_kernel.port_wen = 1'b1;
      #ENABLE_SKEW;
      force moco_tb.dut.u_regrid.u_kernel.port_men = 1'b0;
      force moco_tb.dut.u_regrid.u_kernel.port_wen = 1'b0;
      release moco_tb.dut.u_regrid.u_kernel.port_men;
      release moco_tb.dut.u_regrid.u_kernel.port_wen;
      moco_tb_skew::applied++;
      $display("skew: kernel macro enables clear %0.1f ns after the rst_n fall", ENABLE_SKEW);
    end
  end

endmodule
