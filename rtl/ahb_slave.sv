// AHB-Lite slave with the ID register and the request side of the register bridge.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,          // pin reset, for the address phase registers
  input  logic        hrst_n,           // synchronized reset for the rest
  input  logic        core_ready,       // core out of reset, synchronized to hclk

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,           // bit 0 tells SEQ from NONSEQ, which is not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // BRIDGE
  output logic        bridge_req,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  output logic        bridge_write,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D4F_4331;
  localparam logic [9:0]  LAST_CORE_WORD = 10'd9;   // LINE_COUNT

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    ERROR_FIRST,
    FINISH
  } state_t;

  // ADDRESS PHASE
  logic       pending;
  logic [9:0] pending_word;
  logic       pending_write;
  logic       pending_legal;

  logic       word_access;
  logic       known_address;

  assign word_access   = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign known_address = haddr[11] || (haddr[11:2] <= LAST_CORE_WORD);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      pending       <= 1'b0;
      pending_word  <= 10'd0;
      pending_write <= 1'b0;
      pending_legal <= 1'b0;
    end else if (hready) begin
      pending <= hsel && htrans[1];
      if (hsel && htrans[1]) begin
        pending_word  <= haddr[11:2];
        pending_write <= hwrite;
        pending_legal <= word_access && known_address;
      end
    end
  end

  // ACKNOWLEDGE SYNCHRONIZER
  // Resets high so that no request starts before the real acknowledge level is seen.
  logic ack_seen;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (bridge_ack),
    .q     (ack_seen)
  );

  // ACKNOWLEDGE ERROR FLAG
  // Sampled only while the synchronized acknowledge is low and then held, because a core reset sets
  // bridge_error at any time, and the state, error_q and hrdata must all take one value of it.
  logic ack_error;

  always_ff @(posedge hclk) begin
    if (!ack_seen)
      ack_error <= bridge_error;
  end

  // DATA PHASE
  state_t state;
  logic   error_q;
  logic   is_id;
  logic   start_request;

  assign is_id = (pending_word == 10'd0);
  assign start_request = (state == IDLE) && pending && pending_legal && !is_id && core_ready && !ack_seen;

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state      <= IDLE;
      error_q    <= 1'b0;
      hrdata     <= 32'd0;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (pending) begin
            if (!pending_legal) begin
              state   <= ERROR_FIRST;
              error_q <= 1'b1;
            end else if (is_id) begin
              state  <= FINISH;
              hrdata <= pending_write ? 32'd0 : ID_VALUE;
            end else if (!core_ready) begin
              state   <= ERROR_FIRST;
              error_q <= 1'b1;
            end else if (!ack_seen) begin
              state      <= REQUEST;
              bridge_req <= 1'b1;
            end
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            state      <= ERROR_FIRST;
            error_q    <= 1'b1;
            bridge_req <= 1'b0;
          end else if (ack_seen) begin
            bridge_req <= 1'b0;
            if (ack_error) begin
              state   <= ERROR_FIRST;
              error_q <= 1'b1;
            end else begin
              state  <= FINISH;
              hrdata <= pending_write ? 32'd0 : bridge_rdata;
            end
          end
        end

        ERROR_FIRST: begin
          state      <= FINISH;
          bridge_req <= 1'b0;
        end

        FINISH: begin
          state      <= IDLE;
          error_q    <= 1'b0;
          hrdata     <= 32'd0;
          bridge_req <= 1'b0;
        end

        default: begin
          state      <= IDLE;
          bridge_req <= 1'b0;
        end
      endcase
    end
  end

  // BRIDGE HOLDING REGISTERS
  // No reset, and loaded only as a request starts, so an access cut by hresetn keeps its operands.
  // request_open has no reset either and keeps the load shut while the core may still use them,
  // because the state and pending flops clear at slightly different times as hresetn asserts, which
  // can look like a new request.
  logic request_open;

  always_ff @(posedge hclk) begin
    request_open <= start_request || (state == REQUEST);
  end

  always_ff @(posedge hclk) begin
    if (start_request && !request_open) begin
      bridge_addr  <= pending_word;
      bridge_wdata <= hwdata;
      bridge_write <= pending_write;
    end
  end

  // RESPONSE
  assign hreadyout = !pending || (state == FINISH);
  assign hresp     = error_q;

endmodule
