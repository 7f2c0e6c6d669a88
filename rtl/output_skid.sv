// Output register of the regridded stream with a skid register for stalls.
module output_skid #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,

  // UPSTREAM
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // DOWNSTREAM
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;

  assign in_ready = !skid_valid;
  assign out_free = !out_valid || out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_valid;
        if (skid_valid)
          out_data <= skid_data;
        else if (in_valid)
          out_data <= in_data;
        skid_valid <= 1'b0;
      end else if (in_valid && in_ready) begin
        skid_valid <= 1'b1;
        skid_data <= in_data;
      end
    end
  end

endmodule
