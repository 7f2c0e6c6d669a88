// Delay and phase generators by third-order forward differences.
module delay_phase_gen (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,            // take the head header's terms for bin 0
  input  logic             step,
  input  logic [3:0][63:0] head_delay,
  input  logic [3:0][47:0] head_phase,
  output logic [19:0]      bin_k,           // D[n] >>> 44
  output logic [7:0]       bin_mu,          // D[n][43:36]
  output logic [9:0]       bin_angle        // P[n][47:38]
);

  // Phase terms are kept to bit 47, because carries only move upward and no higher bit
  // reaches a[n]. Delay terms keep all 64 bits for the integer delay k[n].
  logic [3:0][63:0] delay;
  logic [3:0][47:0] phase;

  // OUTPUTS
  assign bin_k     = delay[0][63:44];
  assign bin_mu    = delay[0][43:36];
  assign bin_angle = phase[0][47:38];

  // LOAD AND STEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      phase <= '0;
    end else if (load) begin
      delay <= head_delay;
      phase <= head_phase;
    end else if (step) begin
      delay[0] <= delay[0] + delay[1];
      delay[1] <= delay[1] + delay[2];
      delay[2] <= delay[2] + delay[3];
      phase[0] <= phase[0] + phase[1];
      phase[1] <= phase[1] + phase[2];
      phase[2] <= phase[2] + phase[3];
    end
  end

endmodule
