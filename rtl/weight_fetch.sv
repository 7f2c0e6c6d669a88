// Kernel index and memory read for each tap of a scheduled line.
module weight_fetch
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // SCHEDULED LINE
  input  logic        line_request,
  output logic        line_accept,
  input  logic [31:0] line_grid,
  input  logic [15:0] line_first,
  input  logic        line_release,    // the line has moved on to the weight multiply
  output logic        busy,
  output logic [15:0] first,

  // SLOT TABLE
  input  logic [15:0] written_count,
  output logic        port_active,
  output logic [3:0]  read_slot,
  input  logic [31:0] read_position,
  input  logic        read_written,

  // KERNEL MEMORY
  output logic        mem_read,
  output logic [8:0]  mem_addr,
  input  logic [15:0] mem_data,

  // RAW WEIGHTS
  output logic        raw_valid,
  output logic [3:0]  raw_tap,
  output logic [15:0] raw_data
);

  localparam int READ_LATENCY = 2;                   // address register to captured data
  localparam int NEAR_LIMIT = TAPS * 32768;          // TAPS/2 spacings in Q16.16

  logic [31:0] grid;
  logic [3:0]  issue_tap;
  logic        issuing;

  // LINE RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      issue_tap <= '0;
      grid <= '0;
      first <= '0;
    end else begin
      if (line_accept) begin
        busy <= 1'b1;
        issuing <= 1'b1;
        issue_tap <= '0;
        grid <= line_grid;
        first <= line_first;
      end else begin
        if (line_release)
          busy <= 1'b0;
        if (issuing) begin
          issue_tap <= issue_tap + 4'd1;
          if (issue_tap == 4'(TAPS - 1))
            issuing <= 1'b0;
        end
      end
    end
  end

  assign line_accept = line_request && !busy;
  assign port_active = issuing;

  // STAGE 1: DISTANCE
  logic [15:0] ping;
  logic signed [15:0] pings_after;
  logic        step1_valid;
  logic [3:0]  step1_tap;
  logic [31:0] step1_distance;
  logic        step1_in_track;

  assign ping = first + 16'(issue_tap);
  assign read_slot = ping[3:0];
  assign pings_after = written_count - 16'd1 - ping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1_valid <= 1'b0;
      step1_tap <= '0;
      step1_distance <= '0;
      step1_in_track <= 1'b0;
    end else begin
      step1_valid <= issuing;
      step1_tap <= issue_tap;
      step1_distance <= read_position - grid;
      step1_in_track <= issuing && read_written && (pings_after >= 0);
    end
  end

  // STAGE 2: MAGNITUDE AND RANGE
  logic [31:0] magnitude;
  logic        step2_valid;
  logic [3:0]  step2_tap;
  logic [18:0] step2_magnitude;
  logic        step2_use;

  assign magnitude = step1_distance[31] ? 32'd0 - step1_distance : step1_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step2_valid <= 1'b0;
      step2_tap <= '0;
      step2_magnitude <= '0;
      step2_use <= 1'b0;
    end else begin
      step2_valid <= step1_valid;
      step2_tap <= step1_tap;
      step2_magnitude <= step1_in_track ? magnitude[18:0] : 19'd0;
      step2_use <= step1_in_track && (magnitude < 32'(NEAR_LIMIT));
    end
  end

  // STAGE 3: KERNEL INDEX
  logic [10:0] index;

  assign index = 11'((35'(step2_magnitude) * 35'(KMUL)) >> 24);

  logic [READ_LATENCY:0] tag_valid;
  logic [3:0]            tag_tap [READ_LATENCY+1];
  logic [READ_LATENCY:0] tag_use;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_addr <= '0;
      tag_valid <= '0;
      tag_use <= '0;
      for (int stage = 0; stage <= READ_LATENCY; stage++)
        tag_tap[stage] <= '0;
    end else begin
      mem_read <= step2_valid && step2_use;
      mem_addr <= step2_use ? index[8:0] : 9'd0;
      tag_valid <= {tag_valid[READ_LATENCY-1:0], step2_valid};
      tag_use <= {tag_use[READ_LATENCY-1:0], step2_use};
      tag_tap[0] <= step2_tap;
      for (int stage = 1; stage <= READ_LATENCY; stage++)
        tag_tap[stage] <= tag_tap[stage-1];
    end
  end

  // RAW WEIGHT
  assign raw_valid = tag_valid[READ_LATENCY];
  assign raw_tap = tag_tap[READ_LATENCY];
  assign raw_data = tag_use[READ_LATENCY] ? mem_data : 16'd0;

`ifndef SYNTHESIS
  // From a random start the reset flops settle only at the first clock edge, so the
  // checks below start once a reset has been seen.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end
  // Every kernel address of a valid tap must lie inside the 512-word table.
  always_ff @(posedge clk) begin
    if (rst_n && step2_valid && step2_use)
      assert (!reset_seen || index < 11'(KERNEL_WORDS))
      else $error("kernel index %0d out of range", index);
  end
`endif

endmodule
