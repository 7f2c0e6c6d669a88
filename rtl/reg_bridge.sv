// Core side of the four-phase register bridge.
module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // FROM THE HCLK DOMAIN
  input  logic        bridge_req,
  input  logic [9:0]  bridge_addr,
  input  logic [31:0] bridge_wdata,
  input  logic        bridge_write,
  output logic        bridge_ack,
  output logic        bridge_error,
  output logic [31:0] bridge_rdata,

  // REGISTER ACCESS
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // Resets high, so a request that was in flight across a core reset is never replayed.
  logic req_seen;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_seen)
  );

  // HANDSHAKE
  // The acknowledge resets high and falls only once the request is seen low. The error flag resets
  // high with it, so an access cut by a core reset is answered with ERROR.
  logic busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      bridge_ack   <= 1'b1;
      bridge_error <= 1'b1;
    end else begin
      if (!busy && !bridge_ack && req_seen) begin
        busy <= 1'b1;
      end

      if (busy && access_done) begin
        busy         <= 1'b0;
        bridge_ack   <= 1'b1;
        bridge_error <= access_error;
      end

      if (bridge_ack && !req_seen) begin
        bridge_ack <= 1'b0;
      end
    end
  end

  // No reset, so that a core reset cannot change read data that the hclk side is taking.
  always_ff @(posedge clk) begin
    if (busy && access_done)
      bridge_rdata <= access_rdata;
  end

  // Operands are held stable by the hclk side while the request is high.
  assign access_valid = busy;
  assign access_write = bridge_write;
  assign access_addr  = bridge_addr;
  assign access_wdata = bridge_wdata;

endmodule
