// Core configuration and status registers, the kernel window and the datapath reset.
module core_regs
  import moco_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // REGISTER ACCESS
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_rdata,

  // CONFIGURATION
  output logic        end_request,       // END_TRACK written during this track
  output logic [11:0] ping_len,
  output logic [31:0] grid_start,
  output logic [31:0] grid_step,
  output logic [15:0] grid_count,
  output logic        dp_rst_n,

  // STATUS
  input  logic [5:0]  error_set,         // SAMPLE_EARLY to DELAY_CLAMP pulses
  input  logic [15:0] ping_count,
  input  logic [15:0] line_count,
  input  logic        track_done,
  input  logic        ending,
  input  logic        bist_en,
  input  logic        bist_done,
  input  logic        bist_fail,

  // KERNEL MEMORY
  output logic        kern_req,
  output logic        kern_write,
  output logic [8:0]  kern_addr,
  output logic [15:0] kern_wdata,
  input  logic        kern_ack,
  input  logic [15:0] kern_rdata
);

  // WORD ADDRESSES
  localparam logic [9:0] CTRL_WORD        = 10'd1;
  localparam logic [9:0] STATUS_WORD      = 10'd2;
  localparam logic [9:0] ERROR_WORD       = 10'd3;
  localparam logic [9:0] PING_LEN_WORD    = 10'd4;
  localparam logic [9:0] GRID_START_WORD  = 10'd5;
  localparam logic [9:0] GRID_STEP_WORD   = 10'd6;
  localparam logic [9:0] GRID_COUNT_WORD  = 10'd7;
  localparam logic [9:0] PING_COUNT_WORD  = 10'd8;
  localparam logic [9:0] LINE_COUNT_WORD  = 10'd9;

  // DECODE
  logic enable;
  logic is_kernel;
  logic is_config;
  logic kernel_open;
  logic ping_len_legal;
  logic write_now;
  logic [5:0] error_bits;

  assign is_kernel = access_addr[9];
  assign is_config = !is_kernel && (access_addr == PING_LEN_WORD || access_addr == GRID_START_WORD
                                    || access_addr == GRID_STEP_WORD || access_addr == GRID_COUNT_WORD);
  assign kernel_open = !enable && !bist_en;
  assign ping_len_legal = (access_wdata >= 32'(PING_LEN_MIN)) && (access_wdata <= 32'(PING_LEN_MAX))
                          && (access_wdata[2:0] == 3'b000);

  always_comb begin
    access_error = 1'b0;
    if (is_kernel) begin
      access_error = !kernel_open;
    end else if (is_config && access_write) begin
      access_error = enable || (access_addr == PING_LEN_WORD && !ping_len_legal);
    end
  end

  assign access_done = access_valid && (!is_kernel || !kernel_open || kern_ack);
  assign write_now   = access_done && access_write && !access_error;

  // KERNEL WINDOW
  assign kern_req   = access_valid && is_kernel && kernel_open;
  assign kern_write = access_write;
  assign kern_addr  = access_addr[8:0];
  assign kern_wdata = access_wdata[15:0];

  // STATUS
  // The track bits are shown only while ENABLE is set, because regrid reports a track of zero
  // lines as done even while its datapath is held or running BIST.
  logic running_status;
  logic done_status;
  logic ending_status;

  assign done_status    = enable && track_done;
  assign running_status = enable && !track_done;
  assign ending_status  = enable && (end_request || ending) && !track_done;

  // READ DATA
  always_comb begin
    access_rdata = 32'd0;
    if (!access_write && !access_error) begin
      if (is_kernel) begin
        access_rdata = {16'd0, kern_rdata};
      end else begin
        case (access_addr)
          CTRL_WORD:       access_rdata = {31'd0, enable};
          STATUS_WORD:     access_rdata = {27'd0, bist_fail, bist_done, ending_status, done_status, running_status};
          ERROR_WORD:      access_rdata = {26'd0, error_bits};
          PING_LEN_WORD:   access_rdata = {20'd0, ping_len};
          GRID_START_WORD: access_rdata = grid_start;
          GRID_STEP_WORD:  access_rdata = grid_step;
          GRID_COUNT_WORD: access_rdata = {16'd0, grid_count};
          PING_COUNT_WORD: access_rdata = {16'd0, ping_count};
          LINE_COUNT_WORD: access_rdata = {16'd0, line_count};
          default:         access_rdata = 32'd0;
        endcase
      end
    end
  end

  // CONTROL AND CONFIGURATION
  logic [5:0] error_clear;

  assign error_clear = (write_now && !is_kernel && access_addr == ERROR_WORD) ? access_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable      <= 1'b0;
      end_request <= 1'b0;
      ping_len    <= 12'(PING_LEN_MAX);
      grid_start  <= 32'd0;
      grid_step   <= 32'h0001_0000;
      grid_count  <= 16'd0;
      error_bits  <= 6'd0;
    end else begin
      if (write_now && !is_kernel) begin
        case (access_addr)
          CTRL_WORD:       enable     <= access_wdata[0];
          PING_LEN_WORD:   ping_len   <= access_wdata[11:0];
          GRID_START_WORD: grid_start <= access_wdata;
          GRID_STEP_WORD:  grid_step  <= access_wdata;
          GRID_COUNT_WORD: grid_count <= access_wdata[15:0];
          default: ;
        endcase
      end

      // END_TRACK counts only while ENABLE is set before and after the write
      if (!enable) begin
        end_request <= 1'b0;
      end else if (write_now && !is_kernel && access_addr == CTRL_WORD && access_wdata[1] && access_wdata[0]) begin
        end_request <= 1'b1;
      end else if (write_now && !is_kernel && access_addr == CTRL_WORD && !access_wdata[0]) begin
        end_request <= 1'b0;
      end

      // New events win over a clear in the same cycle
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  // DATAPATH RESET
  // The front end and regrid take this register directly, and each lane port passes it on
  // through a register of its own, one edge later. BIST releases it too, so that the lanes'
  // engines run. Scan takes the core reset instead, because a
  // flop-driven reset is not controllable in shift.
  logic dp_rst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_q <= 1'b0;
    end else begin
      dp_rst_q <= enable || bist_en;
    end
  end

  assign dp_rst_n = test_mode ? rst_n : dp_rst_q;

endmodule
