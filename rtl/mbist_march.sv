// March C- test engine for one or more SRAM banks driven in parallel.
module mbist_march #(
  parameter int ADDR_W = 10,
  parameter int DATA_W = 64,
  parameter int BANKS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,    // a level or a pulse; the test runs once after reset
  output logic                    busy,
  output logic                    done,
  output logic                    fail,

  // BIST PORT OF THE BANKS
  output logic                    men,
  output logic                    wen,
  output logic                    ren,
  output logic [ADDR_W-1:0]       addr,
  output logic [DATA_W-1:0]       din,
  output logic [DATA_W-1:0]       bm,
  input  logic [BANKS*DATA_W-1:0] dout      // captured read data, bank b in bits DATA_W*b and up
);

  localparam logic [ADDR_W-1:0] LAST_ADDRESS = '1;

  // Elements: 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0).
  logic [2:0]        element;
  logic              write_phase;
  logic [ADDR_W-1:0] address;
  logic              launched;
  logic              finished;
  logic              active;
  logic              descending;
  logic              read_value;
  logic              write_value;
  logic              address_done;
  logic              element_done;
  logic              write_bit;
  logic              read_expect;
  logic              capture_pending;
  logic              capture_expect;
  logic              compare_valid;
  logic              compare_expect;
  logic              mismatch;

  // SEQUENCE
  assign active = (start || launched) && !finished;
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign address_done = write_phase || (element == 3'd5);
  assign element_done = descending ? (address == '0) : (address == LAST_ADDRESS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched <= 1'b0;
      element <= 3'd0;
      write_phase <= 1'b1;
      address <= '0;
      finished <= 1'b0;
    end else if (active) begin
      launched <= 1'b1;
      if (!address_done) begin
        write_phase <= 1'b1;
      end else if (!element_done) begin
        address <= descending ? address - 1'b1 : address + 1'b1;
        write_phase <= (element == 3'd0);
      end else if (element == 3'd5) begin
        finished <= 1'b1;
      end else begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) || (element == 3'd3)) ? LAST_ADDRESS : '0;
        write_phase <= 1'b0;
      end
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
      addr <= '0;
      write_bit <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      men <= active;
      wen <= active && write_phase;
      ren <= active && !write_phase;
      if (active) begin
        addr <= address;
        write_bit <= write_value;
        read_expect <= read_value;
      end
    end
  end

  assign din = {DATA_W{write_bit}};
  assign bm = '1;

  // COMPARE
  // The banks read on the edge after ren is registered and capture on the next one, so the expected
  // value trails the read by two stages.
  always_comb begin
    mismatch = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (dout[DATA_W*bank +: DATA_W] != {DATA_W{compare_expect}})
        mismatch = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_expect <= 1'b0;
      compare_valid <= 1'b0;
      compare_expect <= 1'b0;
      fail <= 1'b0;
      done <= 1'b0;
    end else begin
      capture_pending <= ren;
      capture_expect <= read_expect;
      compare_valid <= capture_pending;
      compare_expect <= capture_expect;
      if (compare_valid && mismatch)
        fail <= 1'b1;
      if (finished && !men && !capture_pending && !compare_valid)
        done <= 1'b1;
    end
  end

  assign busy = (start || launched) && !done;

endmodule
