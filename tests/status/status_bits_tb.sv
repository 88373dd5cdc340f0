// Unused register bits

`timescale 1ps / 100fs

module status_bits_tb;

  localparam real CORE_PERIOD = 943.0;
  localparam real REG_PERIOD = 1886.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  REG_RESET_CYCLES = 4;
  localparam int  IDLE_LIMIT = 400;
  localparam int  HANDSHAKE_LIMIT = 400;
  localparam int  POLL_LIMIT = 200;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h020;
  localparam logic [11:0] ADDR_SCALE = 12'h080;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Unused bits of the register map
  // ID, PAIR_COUNT, PAIR_CYCLES and BIAS use all 32 bits.
  localparam logic [31:0] CONFIG_UNUSED = 32'hFFFF_FEC0;
  localparam logic [31:0] STATUS_UNUSED = 32'hFFFF_FF0C;
  localparam logic [31:0] SCALE_UNUSED = 32'hFFFF_0000;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [159:0] vox_data = '0;
  logic         vox_last = 1'b0;

  logic         wgt_tvalid = 1'b0;
  logic         wgt_tready;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tlast = 1'b0;

  logic         feat_valid;
  logic [135:0] feat_data;
  logic         feat_last;

  logic         coord_valid;
  logic [39:0]  coord_data;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic [7:0]   scan_out;

  scd dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .vox_valid    (vox_valid),
    .vox_ready    (vox_ready),
    .vox_data     (vox_data),
    .vox_last     (vox_last),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tdata    (wgt_tdata),
    .wgt_tlast    (wgt_tlast),
    .feat_valid   (feat_valid),
    .feat_ready   (1'b1),
    .feat_data    (feat_data),
    .feat_last    (feat_last),
    .coord_valid  (coord_valid),
    .coord_ready  (1'b1),
    .coord_data   (coord_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // Run both clocks from one source
  // reg_clk rises with core_clk's first edge and every second one after it, so its falling
  // edge meets a rising core_clk edge. The reset pins therefore change only on a falling
  // core_clk edge, which no clock of either domain shares.
  `include "clocks.svh"

  // Read the bits that a change declares as used
  logic [31:0] status_used = '0;
  logic [31:0] config_used = '0;
  logic [31:0] scale_used = '0;
  logic [31:0] status_unused;
  logic [31:0] config_unused;
  logic [31:0] scale_unused;

  initial begin
    $timeformat(-12, 0, "", 0);
    void'($value$plusargs("status_used=%h", status_used));
    void'($value$plusargs("config_used=%h", config_used));
    void'($value$plusargs("scale_used=%h", scale_used));
    status_unused = STATUS_UNUSED & ~status_used;
    config_unused = CONFIG_UNUSED & ~config_used;
    scale_unused = SCALE_UNUSED & ~scale_used;
    $display("status_bits: unused bits checked: STATUS 0x%08h, CONFIG 0x%08h, SCALE 0x%08h",
             status_unused, config_unused, scale_unused);
    if (status_used != '0 || config_used != '0 || scale_used != '0) begin
      $display("status_bits: declared as used: STATUS 0x%08h, CONFIG 0x%08h, SCALE 0x%08h",
               status_used, config_used, scale_used);
    end
  end

  int reads = 0;
  int unused_set = 0;
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("status_bits: FAIL %s", what);
  endtask

  // Transaction tasks
  `include "axil_tasks.svh"

  // Read one register and check its unused bits
  task automatic check_register(input logic [11:0] address, input string name, input logic [31:0] unused,
                                input string when, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    axil_read(address, data, response, done);
    if (!done) begin
      return;
    end
    reads++;
    $display("status_bits: %s: %s reads 0x%08h", when, name, data);
    if (response !== OKAY) begin
      fail($sformatf("%s read answered %b %s", name, response, when));
    end
    for (int b = 31; b >= 0; b--) begin
      if (unused[b] && data[b] !== 1'b0) begin
        unused_set++;
        $display("status_bits: FAIL %s bit %0d is unused and reads %b %s", name, b, data[b], when);
      end
    end
  endtask

  task automatic check_status(input string when);
    logic [31:0] data;
    check_register(ADDR_STATUS, "STATUS", status_unused, when, data);
  endtask

  task automatic check_all(input string when);
    logic [31:0] data;
    check_register(ADDR_STATUS, "STATUS", status_unused, when, data);
    check_register(ADDR_CONFIG, "CONFIG", config_unused, when, data);
    for (int c = 0; c < 16; c++) begin
      check_register(ADDR_SCALE + 12'(4 * c), $sformatf("SCALE[%0d]", c), scale_unused, when, data);
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input string name, input logic [31:0] data,
                              input logic [1:0] expected);
    logic [1:0] response;
    axil_write(address, data, response);
    $display("status_bits: write 0x%08h to %s, response %b", data, name, response);
    if (response !== expected) begin
      fail($sformatf("write to %s answered %b, expected %b", name, response, expected));
    end
  endtask

  // Wait for PHASE idle with CLEAR low
  task automatic wait_idle(input string when);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      repeat (16) @(posedge reg_clk);
      check_register(ADDR_STATUS, "STATUS", status_unused, when, data);
      polls++;
    end while (data[6:4] !== 3'b000 && polls < IDLE_LIMIT / 16 + 1);
    if (data[6:4] !== 3'b000) begin
      fail($sformatf("the unit not idle after %0d reg cycles %s", 16 * polls, when));
    end
  endtask

  // Pulse the resets at their minimum length
  task automatic pulse_resets(input bit core, input bit register);
    @(negedge core_clk);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (register) begin
      reg_rst_n = 1'b0;
    end
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  // Send one weight beat with wgt_tlast, which ends the load early and sets WGT_ERR
  task automatic send_weight();
    int cycles;
    @(negedge core_clk);
    wgt_tvalid = 1'b1;
    wgt_tdata = {16{8'h01}};
    wgt_tlast = 1'b1;
    cycles = 0;
    while (wgt_tready !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    @(negedge core_clk);
    wgt_tvalid = 1'b0;
    wgt_tlast = 1'b0;
    if (cycles >= HANDSHAKE_LIMIT) begin
      fail($sformatf("no wgt_tready within %0d cycles", HANDSHAKE_LIMIT));
    end
  endtask

  // Send one voxel as a tile of its own and wait for its last row
  task automatic run_tile();
    int cycles;
    @(negedge core_clk);
    vox_valid = 1'b1;
    vox_data = {{16{8'h02}}, 8'd0, 12'd2, 12'd2};
    vox_last = 1'b1;
    cycles = 0;
    while (vox_ready !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    @(negedge core_clk);
    vox_valid = 1'b0;
    vox_last = 1'b0;
    if (cycles >= HANDSHAKE_LIMIT) begin
      fail($sformatf("no vox_ready within %0d cycles", HANDSHAKE_LIMIT));
      return;
    end
    cycles = 0;
    while (!(feat_valid === 1'b1 && feat_last === 1'b1) && cycles < 4 * HANDSHAKE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (cycles >= 4 * HANDSHAKE_LIMIT) begin
      fail($sformatf("no feature row with feat_last within %0d cycles", 4 * HANDSHAKE_LIMIT));
    end
  endtask

  // Load, run a tile and drain it while STATUS is read, and try a CONFIG write while busy
  task automatic core_run();
    logic [31:0] data;
    logic [1:0]  response;
    bit          run_done;
    bit          busy_write;
    bit          phases [4];
    int          polls;
    run_done = 0;
    busy_write = 0;
    polls = 0;
    fork
      begin
        send_weight();
        run_tile();
        run_done = 1;
      end
      begin
        while (!run_done && polls < POLL_LIMIT) begin
          check_register(ADDR_STATUS, "STATUS", status_unused, "during the core run", data);
          polls++;
          if (!$isunknown(data[5:4])) begin
            phases[data[5:4]] = 1;
          end
          if (data[5] === 1'b1 && !busy_write) begin
            busy_write = 1;
            axil_write(ADDR_CONFIG, 32'h0000_0105, response);
            $display("status_bits: CONFIG write in phase %0d, response %b", data[5:4], response);
            check_status("after a CONFIG write while busy");
          end
        end
      end
    join
    $display("status_bits: phases seen during the core run: idle %0d, load %0d, tile %0d, drain %0d",
             phases[0], phases[1], phases[2], phases[3]);
    if (!busy_write) begin
      fail("no STATUS read saw the unit busy during the core run");
    end
  endtask

  // Print the result
  task automatic finish();
    if (reads == 0) begin
      fail("no register was read");
    end
    if (unused_set == 0 && failures == 0) begin
      $display("status_bits: PASS, %0d reads, no unused bit set", reads);
      $finish;
    end
    $display("status_bits: FAIL, an unused bit set %0d times and %0d other failures in %0d reads", unused_set,
             failures, reads);
    $fatal(1, "status_bits failed");
  endtask

  // Watchdog
  initial begin
    #(CORE_PERIOD * 100000);
    fail("watchdog, the sequence did not end");
    finish();
  end

  initial begin
    // Release both resets from the power-up state
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("status_bits: power-up resets released at %0t ps", $realtime);
    check_status("in the first cycle after the power-up reset");
    wait_idle("during the table clear");
    check_all("in idle");

    // Write ones everywhere, and every unused bit must ignore them
    write_expect(ADDR_CONFIG, "CONFIG", 32'hFFFF_FFFF, OKAY);
    for (int c = 0; c < 16; c++) begin
      write_expect(ADDR_SCALE + 12'(4 * c), $sformatf("SCALE[%0d]", c), 32'hFFFF_FFFF, OKAY);
    end
    write_expect(ADDR_STATUS, "STATUS", 32'hFFFF_FFFF, OKAY);
    check_all("after writes of ones");

    // Refuse writes in idle
    write_expect(ADDR_ID, "ID", 32'hFFFF_FFFF, SLVERR);
    check_status("after a refused ID write");
    write_expect(ADDR_UNMAPPED, "0x020", 32'hFFFF_FFFF, SLVERR);
    check_status("after a refused write to an unmapped address");

    // Run the core
    core_run();
    wait_idle("during the drain and its clear");
    check_all("after the core run");
    write_expect(ADDR_STATUS, "STATUS", 32'hFFFF_FFFF, OKAY);
    check_status("after clearing the sticky bits");

    // Reset the core alone
    write_expect(ADDR_ID, "ID", 32'h0000_0000, SLVERR);
    pulse_resets(1, 0);
    $display("status_bits: core reset released at %0t ps", $realtime);
    check_status("in the first cycle after a core reset");
    wait_idle("during the table clear after a core reset");
    check_all("after a core reset");

    // Reset the register domain alone
    pulse_resets(0, 1);
    $display("status_bits: register reset released at %0t ps", $realtime);
    check_status("in the first cycle after a register reset");
    check_all("after a register reset");

    // Reset both
    write_expect(ADDR_ID, "ID", 32'h0000_0000, SLVERR);
    pulse_resets(1, 1);
    $display("status_bits: both resets released at %0t ps", $realtime);
    check_status("in the first cycle after both resets");
    wait_idle("during the table clear after both resets");
    check_all("after both resets");

    finish();
  end

endmodule
