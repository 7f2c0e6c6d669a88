// Dealer of rotated bins to the four lanes over one shared write bus.
module dealer (
  input  logic        clk,
  input  logic        rst_n,

  // ROTATED BINS
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [31:0] bin_data,
  input  logic [31:0] position,          // header position of the ping now entering

  // WRITE BUS
  output logic [3:0]  wr_valid,
  output logic [3:0]  wr_slot,
  output logic [8:0]  wr_bin,
  output logic [31:0] wr_data,

  // RING ACCOUNTING
  output logic        ping_begin,
  output logic [31:0] ping_position,
  output logic        ping_written
);

  // BIN AND SLOT COUNTERS
  logic [10:0] bin_count;
  logic [10:0] bin_index;
  logic [3:0]  slot;

  assign bin_index = bin_first ? 11'd0 : bin_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_count <= 11'd0;
      slot      <= 4'd0;
    end else if (bin_valid) begin
      bin_count <= bin_index + 11'd1;
      if (bin_last) begin
        slot <= slot + 4'd1;
      end
    end
  end

  // WRITE BUS
  // The bus leaves from the rotator's output register, and each lane registers it beside its pins.
  assign wr_valid = bin_valid ? (4'd1 << bin_index[1:0]) : 4'd0;
  assign wr_slot  = slot;
  assign wr_bin   = bin_index[10:2];
  assign wr_data  = bin_data;

  // RING ACCOUNTING
  logic        first_1;
  logic        last_1;
  logic [31:0] position_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      last_1  <= 1'b0;
    end else begin
      first_1 <= bin_valid && bin_first;
      last_1  <= bin_valid && bin_last;
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid && bin_first) begin
      position_1 <= position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_begin   <= 1'b0;
      ping_written <= 1'b0;
    end else begin
      ping_begin   <= first_1;
      ping_written <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    if (first_1) begin
      ping_position <= position_1;
    end
  end

endmodule
