// Two-entry buffer that holds ring writes until a cycle without bank reads.
module lane_write_buffer (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE INPUT REGISTERS
  input  logic        in_valid,
  input  logic [3:0]  in_slot,
  input  logic [8:0]  in_bin,
  input  logic [31:0] in_data,

  // TO THE BANK REQUEST REGISTERS
  input  logic        banks_busy,       // a read takes the banks on the next edge
  output logic        write_valid,
  output logic [3:0]  write_slot,
  output logic [8:0]  write_bin,
  output logic [31:0] write_data
);

  logic [3:0]  entry_slot [2];
  logic [8:0]  entry_bin [2];
  logic [31:0] entry_data [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        taken;
  logic        push;
  logic        pop;

  // HEAD OR BYPASS
  assign write_valid = (count != 2'd0) || in_valid;
  assign write_slot = (count != 2'd0) ? entry_slot[read_pointer] : in_slot;
  assign write_bin = (count != 2'd0) ? entry_bin[read_pointer] : in_bin;
  assign write_data = (count != 2'd0) ? entry_data[read_pointer] : in_data;

  assign taken = write_valid && !banks_busy;
  assign push = in_valid && !(taken && (count == 2'd0));
  assign pop = taken && (count != 2'd0);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry_slot[write_pointer] <= in_slot;
      entry_bin[write_pointer] <= in_bin;
      entry_data[write_pointer] <= in_data;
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

  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && (count == 2'd2)));

  // The read schedule never takes the bank of a waiting write twice in a row.
  a_one_cycle_wait: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen)
    (write_valid && banks_busy) |=> !(write_valid && banks_busy)
  );
`endif

endmodule
