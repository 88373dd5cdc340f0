// Sticky write error testbench

module sticky_status_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h020;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int WRITE_ERROR_BIT = 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 8;
  localparam int TIMEOUT_EDGES = 50;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic axil_awvalid = 1'b0;
  wire axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  wire axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  wire axil_bvalid;
  logic axil_bready = 1'b0;
  wire [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  wire axil_arready;
  logic [11:0] axil_araddr = '0;
  wire axil_rvalid;
  logic axil_rready = 1'b0;
  wire [1:0] axil_rresp;
  wire [31:0] axil_rdata;
  wire vox_ready;
  wire wgt_tready;
  wire feat_valid;
  wire [135:0] feat_data;
  wire feat_last;
  wire coord_valid;
  wire [39:0] coord_data;
  wire [7:0] scan_out;

  scd dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .vox_valid(1'b0),
    .vox_ready(vox_ready),
    .vox_data(160'd0),
    .vox_last(1'b0),
    .wgt_tvalid(1'b0),
    .wgt_tready(wgt_tready),
    .wgt_tdata(128'd0),
    .wgt_tlast(1'b0),
    .feat_valid(feat_valid),
    .feat_ready(1'b1),
    .feat_data(feat_data),
    .feat_last(feat_last),
    .coord_valid(coord_valid),
    .coord_ready(1'b1),
    .coord_data(coord_data),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // reg_clk toggles on every rising core_clk edge, as in the top-level testbench.
  real period_ns = 0.943;
  real high_ns = 0.471;
  real low_ns = 0.472;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      high_ns = $floor(period_ns * 500.0) / 1000.0;
      low_ns = period_ns - high_ns;
    end
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  int errors = 0;

  task automatic fail(string what);
    $display("BENCH FAIL %s", what);
    errors++;
  endtask

  // Drive the slave between rising reg_clk edges
  // Requests and readies change on the falling edge, and a transfer is decided from what stands
  // there, because nothing changes again before the next rising edge.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit aw_go;
    bit w_go;
    bit b_go;
    int edges;
    aw_go = 0;
    w_go = 0;
    b_go = 0;
    edges = 0;
    response = 2'b11;
    @(negedge reg_clk);
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_bready = 1'b1;
    while (!b_go) begin
      @(negedge reg_clk);
      if (aw_go) begin
        axil_awvalid = 1'b0;
      end
      if (w_go) begin
        axil_wvalid = 1'b0;
      end
      aw_go = axil_awvalid && axil_awready;
      w_go = axil_wvalid && axil_wready;
      b_go = axil_bvalid && axil_bready;
      response = axil_bresp;
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("write to %h timed out", address));
        break;
      end
    end
    @(negedge reg_clk);
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit ar_go;
    bit r_go;
    int edges;
    ar_go = 0;
    r_go = 0;
    edges = 0;
    data = '0;
    response = 2'b11;
    @(negedge reg_clk);
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    while (!r_go) begin
      @(negedge reg_clk);
      if (ar_go) begin
        axil_arvalid = 1'b0;
      end
      ar_go = axil_arvalid && axil_arready;
      r_go = axil_rvalid && axil_rready;
      data = axil_rdata;
      response = axil_rresp;
      edges++;
      if (edges > TIMEOUT_EDGES) begin
        fail($sformatf("read of %h timed out", address));
        break;
      end
    end
    @(negedge reg_clk);
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != expected) begin
      fail($sformatf("%s: write to %h answered %b, expected %b", what, address, response, expected));
    end
  endtask

  task automatic expect_write_error(input logic expected, input string what);
    logic [31:0] status;
    logic [1:0] response;
    axil_read(ADDR_STATUS, status, response);
    $display("sticky_status_tb: %s: STATUS %h", what, status);
    if (response != RESP_OKAY) begin
      fail($sformatf("%s: STATUS read answered %b", what, response));
    end
    if (status[WRITE_ERROR_BIT] !== expected) begin
      fail($sformatf("%s: STATUS bit %0d is %b, expected %b", what, WRITE_ERROR_BIT,
                     status[WRITE_ERROR_BIT], expected));
    end
  endtask

  task automatic reg_reset();
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // Watchdog
  initial begin
    #(period_ns * 20000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    // Release both resets
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(negedge reg_clk);
    expect_write_error(1'b0, "after reset");

    // Leave the bit clear on accepted writes
    expect_write(ADDR_CONFIG, 32'h0000_0105, RESP_OKAY, "CONFIG write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "STATUS write");
    expect_write_error(1'b0, "after accepted writes");

    // Set it on a refused write and keep it
    expect_write(ADDR_UNMAPPED, 32'h1234_5678, RESP_SLVERR, "unmapped write");
    expect_write_error(1'b1, "after an unmapped write");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, RESP_OKAY, "STATUS write of ones");
    expect_write(ADDR_CONFIG, 32'h0000_0000, RESP_OKAY, "CONFIG write");
    expect_write_error(1'b1, "after writes that clear other bits");

    // Clear it by the register reset alone
    reg_reset();
    expect_write_error(1'b0, "after a register reset");

    // Set it from a write to a read-only register, and keep it over a core reset
    expect_write(ADDR_ID, 32'hFFFF_FFFF, RESP_SLVERR, "ID write");
    expect_write_error(1'b1, "after an ID write");
    core_reset();
    expect_write_error(1'b1, "after a core reset");
    reg_reset();
    expect_write_error(1'b0, "after a second register reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
