// AXI4-Lite transaction tasks of the reset and unused-bit benches
// Included inside the bench's module, which declares reg_clk, the axil_* signals, the
// parameter HANDSHAKE_LIMIT and a task fail(input string what) that counts and prints a
// failure. Inputs change on falling reg_clk edges, and a ready seen high there transfers at
// the next rising edge, because every ready comes from a flop. bready and rready stay high.
// A handshake that does not complete within HANDSHAKE_LIMIT cycles calls fail and returns
// with the response (and the read data) unknown.

task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
  int   cycles;
  logic address_done;
  logic data_done;
  response = 2'bxx;
  @(negedge reg_clk);
  axil_awvalid = 1'b1;
  axil_awaddr = address;
  axil_wvalid = 1'b1;
  axil_wdata = data;
  axil_wstrb = 4'hf;
  address_done = 1'b0;
  data_done = 1'b0;
  cycles = 0;
  while (!(address_done && data_done) && cycles < HANDSHAKE_LIMIT) begin
    if (axil_awvalid && axil_awready === 1'b1) begin
      address_done = 1'b1;
    end
    if (axil_wvalid && axil_wready === 1'b1) begin
      data_done = 1'b1;
    end
    @(negedge reg_clk);
    cycles++;
    if (address_done) begin
      axil_awvalid = 1'b0;
    end
    if (data_done) begin
      axil_wvalid = 1'b0;
    end
  end
  axil_awvalid = 1'b0;
  axil_wvalid = 1'b0;
  if (!(address_done && data_done)) begin
    fail($sformatf("no write handshake at 0x%03h within %0d cycles", address, HANDSHAKE_LIMIT));
    return;
  end
  cycles = 0;
  while (axil_bvalid !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
    @(negedge reg_clk);
    cycles++;
  end
  if (axil_bvalid !== 1'b1) begin
    fail($sformatf("no write response at 0x%03h within %0d cycles", address, HANDSHAKE_LIMIT));
    return;
  end
  response = axil_bresp;
  @(negedge reg_clk);
endtask

task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         output bit done);
  int cycles;
  data = 'x;
  response = 2'bxx;
  done = 0;
  @(negedge reg_clk);
  axil_arvalid = 1'b1;
  axil_araddr = address;
  cycles = 0;
  while (axil_arready !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
    @(negedge reg_clk);
    cycles++;
  end
  if (axil_arready !== 1'b1) begin
    axil_arvalid = 1'b0;
    fail($sformatf("no read handshake at 0x%03h within %0d cycles", address, HANDSHAKE_LIMIT));
    return;
  end
  @(negedge reg_clk);
  axil_arvalid = 1'b0;
  cycles = 0;
  while (axil_rvalid !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
    @(negedge reg_clk);
    cycles++;
  end
  if (axil_rvalid !== 1'b1) begin
    fail($sformatf("no read response at 0x%03h within %0d cycles", address, HANDSHAKE_LIMIT));
    return;
  end
  data = axil_rdata;
  response = axil_rresp;
  done = 1;
  @(negedge reg_clk);
endtask
