// Scan shift testbench

`timescale 1ps / 1ps

module scan_shift;

  `include "chains.svh"

  parameter int CORE_PERIOD = 5000;
  parameter int REG_PERIOD = 10000;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  wire [CHAIN_COUNT-1:0] scan_in;
  wire [CHAIN_COUNT-1:0] scan_out;
  wire [CHAIN_COUNT-1:0] chain_done;
  wire [CHAIN_COUNT-1:0] chain_failed;

  // Hold both resets released and every functional input low, because shift ignores them
  scd dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vox_valid(1'b0),
    .vox_last(1'b0),
    .vox_data(160'b0),
    .vox_ready(),
    .wgt_tvalid(1'b0),
    .wgt_tlast(1'b0),
    .wgt_tdata(128'b0),
    .wgt_tready(),
    .feat_valid(),
    .feat_last(),
    .feat_ready(1'b0),
    .feat_data(),
    .coord_valid(),
    .coord_ready(1'b0),
    .coord_data(),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_awaddr(12'b0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_wdata(32'b0),
    .axil_wstrb(4'b0),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_araddr(12'b0),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp()
  );

  // Start both clocks with a common rising edge after a low phase, which opens the clock
  // gate latches
  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD - CORE_PERIOD / 2);
    end
  end

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD - REG_PERIOD / 2);
    end
  end

  // Shift each chain on its own clock
  for (genvar chain = 0; chain < CHAIN_COUNT; chain++) begin : shifter
    logic shift_in = 1'b0;
    logic done = 1'b0;
    logic failed = 1'b0;
    bit stream [];
    int length;
    bit inverted;
    bit on_reg_clk;
    bit [31:0] state;
    bit expected;
    int mismatches;

    assign scan_in[chain] = shift_in;
    assign chain_done[chain] = done;
    assign chain_failed[chain] = failed;

    initial begin
      length = chain_length(chain);
      inverted = chain_inverted(chain);
      on_reg_clk = chain_on_reg_clk(chain);
      mismatches = 0;
      if (!$value$plusargs("seed=%d", state)) begin
        state = 1;
      end
      state = state ^ (32'h9e3779b9 * (chain + 1));
      if (state == 0) begin
        state = 32'h1;
      end

      // Build the pseudo-random pattern, then its complement, then filler
      stream = new[3 * length];
      for (int bit_index = 0; bit_index < 3 * length; bit_index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[bit_index] = state[0];
      end
      for (int bit_index = length; bit_index < 2 * length; bit_index++) begin
        stream[bit_index] = !stream[bit_index - length];
      end

      // Drive one bit before each rising edge and compare from the edge that first shifts a
      // pattern bit out
      shift_in = stream[0];
      for (int edge_count = 1; edge_count < 3 * length; edge_count++) begin
        if (on_reg_clk) begin
          @(negedge reg_clk);
        end else begin
          @(negedge core_clk);
        end
        if (edge_count >= length) begin
          expected = stream[edge_count - length] ^ inverted;
          if (scan_out[chain] !== expected) begin
            mismatches++;
            if (mismatches <= 5) begin
              $display("scan_shift: chain %0d bit %0d of pattern %0d is %b, expected %b", chain,
                       (edge_count - length) % length, 1 + (edge_count - length) / length,
                       scan_out[chain], expected);
            end
          end
        end
        shift_in = stream[edge_count];
      end

      $display("scan_shift: chain %0d shifted %0d bits out of %0d flops on %0s, %0d mismatches", chain,
               2 * length, length, on_reg_clk ? "reg_clk" : "core_clk", mismatches);
      failed = mismatches > 0;
      done = 1'b1;
    end
  end

  // Report progress and the result
  initial begin
    longint finish_time;
    longint step;
    int failures;

    finish_time = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longint chain_time;
      chain_time = 3 * longint'(chain_length(chain)) * (chain_on_reg_clk(chain) ? REG_PERIOD : CORE_PERIOD);
      if (chain_time > finish_time) begin
        finish_time = chain_time;
      end
    end
    $display("scan_shift: shifting %0d chains, core_clk %0d ps, reg_clk %0d ps, %0d ns in all",
             CHAIN_COUNT, CORE_PERIOD, REG_PERIOD, finish_time / 1000);

    step = finish_time / 10;
    for (int tenth = 1; tenth <= 10 && !(&chain_done); tenth++) begin
      #(step);
      $display("scan_shift: %0d ns, %0d chains done, %0d failing", $time / 1000, $countones(chain_done),
               $countones(chain_failed));
    end

    // Give up two clock periods past the expected end, because a chain waiting for an edge
    // that never comes would otherwise hang the run
    fork
      wait (&chain_done);
      #(2 * REG_PERIOD + 2 * CORE_PERIOD);
    join_any
    failures = $countones(chain_failed) + $countones(~chain_done);
    if (failures == 0) begin
      $display("scan_shift: PASS, %0d chains shifted both patterns", CHAIN_COUNT);
      $finish;
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains failed or did not finish", failures, CHAIN_COUNT);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
