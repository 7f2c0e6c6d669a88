// Kernel memory with its March C- engine, shared by the register port and the weight fetch.
module regrid_kernel (
  input  logic        clk,
  input  logic        rst_n,           // core reset
  input  logic        dp_rst_n,        // datapath reset, the register port is open while it is low
  input  logic        test_mode,

  // REGISTER PORT
  input  logic        kern_req,
  input  logic        kern_write,
  input  logic [8:0]  kern_addr,
  input  logic [15:0] kern_wdata,
  output logic        kern_ack,
  output logic [15:0] kern_rdata,

  // WEIGHT FETCH
  input  logic        fetch_read,
  input  logic [8:0]  fetch_addr,
  output logic [15:0] read_data,

  // BIST
  input  logic        bist_en,
  output logic        bist_done,
  output logic        bist_fail
);

  // The memory clock gate stays open for two cycles after reset, and no access may use those edges.
  localparam int SETTLE_CYCLES = 3;

  logic [1:0] settle_count;
  logic       settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  assign settled = (settle_count == 2'(SETTLE_CYCLES));

  // DATAPATH STATE
  // A flop on the datapath reset tells when the track runs, which keeps the reset net out of data paths.
  logic datapath_running;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n)
      datapath_running <= 1'b0;
    else
      datapath_running <= 1'b1;
  end

  // BIST START
  logic bist_start;
  logic bist_launched;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_launched <= 1'b0;
    end else begin
      bist_start <= bist_en && settled && !bist_launched;
      if (bist_en && settled)
        bist_launched <= 1'b1;
    end
  end

  // REGISTER PORT ACCESS
  // A request is taken no sooner than two cycles after the last acknowledge, so a requester
  // that drops kern_req one cycle late is not served twice.
  localparam int READ_LATENCY = 2;

  logic       port_men;
  logic       port_wen;
  logic       port_ren;
  logic       port_select;
  logic [8:0] port_addr;
  logic [15:0] port_din;
  logic [READ_LATENCY:0] read_pending;
  logic       port_busy;
  logic       ack_recent;
  logic       port_start;

  assign port_start = kern_req && !port_busy && !ack_recent && settled && !datapath_running && !bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 1'b0;
      port_wen <= 1'b0;
      port_ren <= 1'b0;
      read_pending <= '0;
      port_busy <= 1'b0;
      ack_recent <= 1'b0;
      kern_ack <= 1'b0;
      kern_rdata <= '0;
    end else begin
      port_men <= port_start;
      port_wen <= port_start && kern_write;
      port_ren <= port_start && !kern_write;
      read_pending <= {read_pending[READ_LATENCY-1:0], port_start && !kern_write};
      ack_recent <= kern_ack;

      if (port_start)
        port_busy <= 1'b1;
      else if (kern_ack)
        port_busy <= 1'b0;

      kern_ack <= port_wen || read_pending[READ_LATENCY];
      if (read_pending[READ_LATENCY])
        kern_rdata <= read_data;
    end
  end

  // The address, data and address select have no reset. A core reset clears the enables at any
  // point of the cycle, so the macro may still see a write at that edge, and it must then see the
  // write's own word.
  always_ff @(posedge clk) begin
    port_select <= port_start;
    if (port_start) begin
      port_addr <= kern_addr;
      port_din <= kern_wdata;
    end
  end

  // MEMORY
  logic        mem_men;
  logic        mem_wen;
  logic        mem_ren;
  logic [8:0]  mem_addr;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [15:0] bist_din;
  logic [15:0] bist_bm;

  // The fetch is held in reset whenever the register port may start, so the two never meet.
  assign mem_men = fetch_read || port_men;
  assign mem_wen = port_wen;
  assign mem_ren = fetch_read || port_ren;
  assign mem_addr = port_select ? port_addr : fetch_addr;

  sram_512x16 u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (port_din),
    .bm        (16'hFFFF),
    .dout      (read_data),
    .bist_mode (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  mbist_march #(
    .ADDR_W (9),
    .DATA_W (16),
    .BANKS  (1)
  ) u_bist (
    .clk   (clk),
    .rst_n (rst_n),
    .start (bist_start),
    .busy  (),
    .done  (bist_done),
    .fail  (bist_fail),
    .men   (bist_men),
    .wen   (bist_wen),
    .ren   (bist_ren),
    .addr  (bist_addr),
    .din   (bist_din),
    .bm    (bist_bm),
    .dout  (read_data)
  );

endmodule
