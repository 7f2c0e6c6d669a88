// Four ping ring banks with their request registers and memory test engine.
module lane_ring (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // MODE
  input  logic            bist_request,     // mode pin as registered, taken by the macros in reset
  input  logic            bist_mode,        // mode held by the lane since reset

  // READS AND WRITES
  input  logic            read_valid,
  input  logic [3:0][9:0] read_addr,
  input  logic [3:0]      read_banks,
  input  logic            write_valid,
  input  logic [3:0]      write_slot,
  input  logic [8:0]      write_bin,
  input  logic [31:0]     write_data,
  output logic [3:0][63:0] capture,

  // MEMORY TEST
  output logic            bist_done,
  output logic            bist_fail
);

  logic [3:0]      bank_read;
  logic [3:0]      bank_men;
  logic [3:0]      bank_wen;
  logic [3:0]      bank_ren;
  logic [3:0][9:0] bank_addr;
  logic [3:0]      write_here;
  logic [31:0]     write_word;
  logic            write_high;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [9:0]      bist_addr;
  logic [63:0]     bist_din;
  logic [63:0]     bist_bm;

  // REQUEST REGISTERS
  // A slot lives in bank slot mod 4 at row slot div 4, and a sample is one half of the word of its pair.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = read_valid && read_banks[bank];
      write_here[bank] = write_valid && !bank_read[bank] && (write_slot[1:0] == 2'(bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      bank_men <= bank_read | write_here;
      bank_wen <= write_here;
      bank_ren <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read[bank])
        bank_addr[bank] <= read_addr[bank];
      else if (write_here[bank])
        bank_addr[bank] <= {write_slot[3:2], write_bin[8:1]};
    end
    if (write_here != 4'd0) begin
      write_word <= write_data;
      write_high <= write_bin[0];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_1024x64 u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .men       (bank_men[bank]),
      .wen       (bank_wen[bank]),
      .ren       (bank_ren[bank]),
      .addr      (bank_addr[bank]),
      .din       ({write_word, write_word}),
      .bm        ({{32{write_high}}, {32{!write_high}}}),
      .dout      (capture[bank]),
      .bist_mode (bist_request),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .bist_bm   (bist_bm)
    );
  end

  // MEMORY TEST
  // verilator lint_off PINCONNECTEMPTY
  mbist_march #(
    .ADDR_W (10),
    .DATA_W (64),
    .BANKS  (4)
  ) u_bist (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (bist_mode),
    .busy   (),
    .done   (bist_done),
    .fail   (bist_fail),
    .men    (bist_men),
    .wen    (bist_wen),
    .ren    (bist_ren),
    .addr   (bist_addr),
    .din    (bist_din),
    .bm     (bist_bm),
    .dout   (capture)
  );
  // verilator lint_on PINCONNECTEMPTY

endmodule
