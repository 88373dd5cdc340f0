// Reset X check

`timescale 1ps / 100fs

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 943.0;
  localparam real REG_PERIOD = 1886.0;
  localparam int  HANDSHAKE_LIMIT = 400;
  localparam int  SIGNALS = 13;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;

  logic         vox_valid = 1'b0;
  logic         vox_ready;
  logic [159:0] vox_data = '0;
  logic         vox_last = 1'b0;

  logic         wgt_tvalid = 1'b0;
  logic         wgt_tready;
  logic [127:0] wgt_tdata = '0;
  logic         wgt_tlast = 1'b0;

  logic         feat_valid;
  logic         feat_ready = 1'b1;
  logic [135:0] feat_data;
  logic         feat_last;

  logic         coord_valid;
  logic         coord_ready = 1'b1;
  logic [39:0]  coord_data;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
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
    .feat_ready   (feat_ready),
    .feat_data    (feat_data),
    .feat_last    (feat_last),
    .coord_valid  (coord_valid),
    .coord_ready  (coord_ready),
    .coord_data   (coord_data),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run both clocks from one source
  // reg_clk rises with core_clk's first edge and every second one after it.
  `include "clocks.svh"

  // Read the reset pulse
  // The pins fall between clock edges, so that a pulse of the minimum length is
  // caught by exactly its minimum number of edges.
  int  core_reset_ps = 8 * 943;
  int  reg_reset_ps = 4 * 1886;
  int  reset_phase_ps = 300;
  int  settle_cycles = 400;
  real reset_fall;

  initial begin
    $timeformat(-12, 1, "", 0);
    void'($value$plusargs("core_reset_ps=%d", core_reset_ps));
    void'($value$plusargs("reg_reset_ps=%d", reg_reset_ps));
    void'($value$plusargs("reset_phase_ps=%d", reset_phase_ps));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    reset_fall = CORE_PERIOD / 2 + 4 * CORE_PERIOD + reset_phase_ps;
    $display("reset_xcheck: core_rst_n low for %0d ps (%.2f core cycles), reg_rst_n low for %0d ps (%.2f reg cycles), both from %.1f ps",
             core_reset_ps, core_reset_ps / CORE_PERIOD, reg_reset_ps, reg_reset_ps / REG_PERIOD, reset_fall);
  end

  // Pulse the resets
  // Wait one step before reading reset_fall, because the block above sets it at time 0.
  initial begin
    #1;
    #(reset_fall - 1);
    fork
      begin
        if (core_reset_ps > 0) begin
          core_rst_n = 1'b0;
          #(core_reset_ps);
          core_rst_n = 1'b1;
          $display("reset_xcheck: core_rst_n released at %0t ps", $realtime);
        end
      end
      begin
        if (reg_reset_ps > 0) begin
          reg_rst_n = 1'b0;
          #(reg_reset_ps);
          reg_rst_n = 1'b1;
          $display("reset_xcheck: reg_rst_n released at %0t ps", $realtime);
        end
      end
    join
  end

  // Count edges from the reset's fall
  // Edge 1 is E1 and edge 3 is E3 of the specification, at which every flop of the
  // domain takes its reset value. Counting from the scheduled fall keeps the window
  // fixed when a bad pulse is missed by every edge.
  int core_edges = 0;
  int reg_edges = 0;

  always @(posedge core_clk) begin
    if ($realtime > reset_fall) begin
      core_edges++;
      if (core_edges == 3) begin
        $display("reset_xcheck: core reset takes effect at E3, %0t ps, checking from here", $realtime);
      end
    end
  end

  always @(posedge reg_clk) begin
    if ($realtime > reset_fall) begin
      reg_edges++;
      if (reg_edges == 3) begin
        $display("reset_xcheck: register reset takes effect at E3, %0t ps, checking from here", $realtime);
      end
    end
  end

  // Sample the control outputs
  int    samples = 0;
  int    unknowns = 0;
  int    signal_samples [SIGNALS];
  int    signal_unknowns [SIGNALS];
  real   signal_first [SIGNALS];
  string signal_name [SIGNALS];

  task automatic sample(input int id, input string name, input int width, input logic [7:0] value);
    string bits;
    if (signal_name[id] == "") begin
      signal_name[id] = name;
    end
    samples++;
    signal_samples[id]++;
    if ($isunknown(value)) begin
      unknowns++;
      signal_unknowns[id]++;
      if (signal_unknowns[id] == 1) begin
        signal_first[id] = $realtime;
      end
      if (unknowns <= 20) begin
        bits = $sformatf("%b", value);
        $display("reset_xcheck: FAIL %s is %s at %0t ps", name, bits.substr(8 - width, 7), $realtime);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      sample(0, "vox_ready", 1, {7'd0, vox_ready});
      sample(1, "wgt_tready", 1, {7'd0, wgt_tready});
      sample(2, "feat_valid", 1, {7'd0, feat_valid});
      sample(3, "feat_last", 1, {7'd0, feat_last});
      sample(4, "coord_valid", 1, {7'd0, coord_valid});
      sample(5, "scan_out", 8, scan_out);
      if (core_edges % 100 == 0) begin
        $display("reset_xcheck: core edge %0d, %0d samples, %0d unknown", core_edges, samples, unknowns);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges >= 3) begin
      sample(6, "axil_awready", 1, {7'd0, axil_awready});
      sample(7, "axil_wready", 1, {7'd0, axil_wready});
      sample(8, "axil_arready", 1, {7'd0, axil_arready});
      sample(9, "axil_bvalid", 1, {7'd0, axil_bvalid});
      sample(10, "axil_bresp", 2, {6'd0, axil_bresp});
      sample(11, "axil_rvalid", 1, {7'd0, axil_rvalid});
      sample(12, "axil_rresp", 2, {6'd0, axil_rresp});
    end
  end

  // Report the first offers after the table clear
  logic vox_offered = 1'b0;
  logic wgt_offered = 1'b0;

  always @(negedge core_clk) begin
    if (core_edges >= 3 && !vox_offered && vox_ready === 1'b1) begin
      vox_offered = 1'b1;
      $display("reset_xcheck: vox_ready first offered at core edge %0d", core_edges);
    end
    if (core_edges >= 3 && !wgt_offered && wgt_tready === 1'b1) begin
      wgt_offered = 1'b1;
      $display("reset_xcheck: wgt_tready first offered at core edge %0d", core_edges);
    end
  end

  // Transaction tasks
  // Inputs change on falling edges, and a ready seen high there transfers at the next
  // rising edge because every ready comes from a flop.
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("reset_xcheck: FAIL %s", what);
  endtask

  task automatic timeout(input string what);
    fail($sformatf("no %s within %0d cycles", what, HANDSHAKE_LIMIT));
  endtask

  `include "axil_tasks.svh"

  // Register accesses that print what they saw
  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    int         earlier;
    earlier = failures;
    axil_write(address, data, response);
    if (failures == earlier) begin
      $display("reset_xcheck: write 0x%08h to 0x%03h, response %b", data, address, response);
    end
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axil_read(address, data, response, done);
    if (done) begin
      $display("reset_xcheck: read 0x%03h gives 0x%08h, response %b", address, data, response);
    end
  endtask

  task automatic send_weight(input logic [127:0] data, input logic last);
    int cycles;
    @(negedge core_clk);
    wgt_tvalid = 1'b1;
    wgt_tdata = data;
    wgt_tlast = last;
    cycles = 0;
    while (wgt_tready !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (wgt_tready !== 1'b1) begin
      wgt_tvalid = 1'b0;
      timeout("wgt_tready");
      return;
    end
    @(negedge core_clk);
    wgt_tvalid = 1'b0;
    wgt_tlast = 1'b0;
    $display("reset_xcheck: weight beat sent at core edge %0d", core_edges);
  endtask

  task automatic send_voxel(input logic [159:0] data, input logic last);
    int cycles;
    @(negedge core_clk);
    vox_valid = 1'b1;
    vox_data = data;
    vox_last = last;
    cycles = 0;
    while (vox_ready !== 1'b1 && cycles < HANDSHAKE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (vox_ready !== 1'b1) begin
      vox_valid = 1'b0;
      timeout("vox_ready");
      return;
    end
    @(negedge core_clk);
    vox_valid = 1'b0;
    vox_last = 1'b0;
    $display("reset_xcheck: voxel sent at core edge %0d", core_edges);
  endtask

  // Wait for the tile's coordinate and its row
  // coord_ready and feat_ready stay high, so each beat transfers at the first edge
  // after valid is seen.
  task automatic receive_tile();
    int   cycles;
    logic coord_done;
    logic feat_done;
    coord_done = 1'b0;
    feat_done = 1'b0;
    cycles = 0;
    while (!(coord_done && feat_done) && cycles < HANDSHAKE_LIMIT) begin
      @(negedge core_clk);
      cycles++;
      if (coord_valid === 1'b1) begin
        coord_done = 1'b1;
        $display("reset_xcheck: coordinate beat 0x%010h at core edge %0d", coord_data, core_edges);
      end
      if (feat_valid === 1'b1) begin
        $display("reset_xcheck: feature row %0d, last %b, at core edge %0d", feat_data[7:0], feat_last, core_edges);
        if (feat_last === 1'b1) begin
          feat_done = 1'b1;
        end
      end
    end
    if (!coord_done) begin
      timeout("coordinate beat");
    end
    if (!feat_done) begin
      timeout("feature row with feat_last");
    end
  endtask

  // Print the result
  task automatic finish();
    $display("reset_xcheck: %-13s %8s %8s %12s", "output", "samples", "unknown", "first (ps)");
    for (int id = 0; id < SIGNALS; id++) begin
      if (signal_unknowns[id] > 0) begin
        $display("reset_xcheck: %-13s %8d %8d %12.1f", signal_name[id], signal_samples[id], signal_unknowns[id], signal_first[id]);
      end else begin
        $display("reset_xcheck: %-13s %8d %8d %12s", signal_name[id], signal_samples[id], 0, "-");
      end
    end
    if (samples == 0) begin
      failures++;
      $display("reset_xcheck: FAIL no output was sampled");
    end
    if (unknowns == 0 && failures == 0) begin
      $display("reset_xcheck: PASS, %0d samples of %0d control outputs, none unknown", samples, SIGNALS);
      $finish;
    end
    $display("reset_xcheck: FAIL, %0d unknown samples and %0d transaction failures", unknowns, failures);
    $fatal(1, "reset_xcheck failed");
  endtask

  // Settle idle, then run one short transaction on every interface
  initial begin
    wait (core_edges >= 3 && reg_edges >= 3);
    repeat (settle_cycles) @(posedge core_clk);
    $display("reset_xcheck: %0d idle core cycles checked, starting the transaction", settle_cycles);

    read_register(12'h000);
    if (failures == 0) write_register(12'h004, 32'h0000_0105);
    if (failures == 0) read_register(12'h008);
    if (failures == 0) send_weight({16{8'h01}}, 1'b1);
    if (failures == 0) read_register(12'h008);
    if (failures == 0) send_voxel({{16{8'h02}}, 8'd0, 12'd2, 12'd2}, 1'b1);
    if (failures == 0) receive_tile();
    if (failures == 0) read_register(12'h00c);

    repeat (100) @(posedge core_clk);
    finish();
  end

endmodule
