// Row index miter of the accumulator behind the MAC array

module row_index (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         pair_valid,
  input  logic [127:0] pair_feature,
  input  logic [7:0]   pair_index,
  input  logic [4:0]   pair_offset,
  input  logic         pair_first,
  input  logic         pair_last,
  input  logic [127:0] wgt_rd_even,
  input  logic [127:0] wgt_rd_odd,
  input  logic [39:0]  dot_sum,
  input  logic         drain_rd_en,
  input  logic [7:0]   drain_rd_addr
);

  // MAC array that feeds both accumulators
  logic       pair_ready;
  logic       dot_valid;
  logic [3:0] dot_slot;
  logic [7:0] dot_index;
  logic       dot_last;
  logic       ahead_start;
  logic [7:0] ahead_index;
  logic       ahead_first;
  logic       in_flight;

  mac_array u_mac_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_ready   (pair_ready),
    .pair_feature (pair_feature),
    .pair_index   (pair_index),
    .pair_offset  (pair_offset),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .wgt_rd_en    (),
    .wgt_rd_addr  (),
    .wgt_rd_even  (wgt_rd_even),
    .wgt_rd_odd   (wgt_rd_odd),
    .dot_valid    (dot_valid),
    .dot_slot     (dot_slot),
    .dot_index    (dot_index),
    .dot_last     (dot_last),
    .dot_sum      (),
    .ahead_start  (ahead_start),
    .ahead_index  (ahead_index),
    .ahead_first  (ahead_first),
    .in_flight    (in_flight),
    .busy         ()
  );

  // Original and mutant accumulators
  logic [511:0] original_drain_rd_data;
  logic         original_idle;
  logic         original_pair_start;
  logic         original_tile_end;
  logic [511:0] mutant_drain_rd_data;
  logic         mutant_idle;
  logic         mutant_pair_start;
  logic         mutant_tile_end;

  accumulator original_accumulator (
    .clk           (clk),
    .rst           (rst),
    .dot_valid     (dot_valid),
    .dot_slot      (dot_slot),
    .dot_index     (dot_index),
    .dot_last      (dot_last),
    .dot_sum       (dot_sum),
    .ahead_start   (ahead_start),
    .ahead_index   (ahead_index),
    .ahead_first   (ahead_first),
    .in_flight     (in_flight),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (original_drain_rd_data),
    .idle          (original_idle),
    .pair_start    (original_pair_start),
    .tile_end      (original_tile_end)
  );

  accumulator_mutant mutant_accumulator (
    .clk           (clk),
    .rst           (rst),
    .dot_valid     (dot_valid),
    .dot_slot      (dot_slot),
    .dot_index     (dot_index),
    .dot_last      (dot_last),
    .dot_sum       (dot_sum),
    .ahead_start   (ahead_start),
    .ahead_index   (ahead_index),
    .ahead_first   (ahead_first),
    .in_flight     (in_flight),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (mutant_drain_rd_data),
    .idle          (mutant_idle),
    .pair_start    (mutant_pair_start),
    .tile_end      (mutant_tile_end)
  );

  // Start both copies from one power-up state, with reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Take a parent's first pair first after every reset
  // The hash table is cleared after each core reset, so the first pair that reaches the
  // MAC array after it is the one that inserted its parent. pair_first.sby proves this.
  logic pair_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_seen <= 1'b0;
    end else if (pair_valid && pair_ready) begin
      pair_seen <= 1'b1;
    end
  end

`ifndef ANY_FIRST
  always_comb begin
    if (!rst && pair_valid && pair_ready && !pair_seen) assume (pair_first);
  end
`endif

  // Compare the state of both copies
  // row_index, row_last and near_same differ between the copies in cycles that do not use
  // them, so they are only assumed equal at power-up. The proof runs in two parts to keep
  // the row adders out of the search. The control part proves every other register equal
  // and leaves the rows out. The row part assumes those registers equal in every cycle,
  // as the control part has proved without any assumption on the rows, and proves the rows.
`define ASSUME_SAME(name) assume (original_accumulator.name == mutant_accumulator.name);
`define ASSERT_SAME(name) assert (original_accumulator.name == mutant_accumulator.name);
`ifdef CLAIM_ONLY
  `define SAME(name) if (first) `ASSUME_SAME(name)
  `define SAME_ROW(name) if (first) `ASSUME_SAME(name)
`elsif CONTROL_PART
  `define SAME(name) if (first) `ASSUME_SAME(name) else `ASSERT_SAME(name)
  `define SAME_ROW(name)
`elsif ROW_PART
  `define SAME(name) `ASSUME_SAME(name)
  `define SAME_ROW(name) if (first) `ASSUME_SAME(name) else `ASSERT_SAME(name)
`endif

  always_comb begin
    if (first) assume (rst);
    if (first) assume (original_accumulator.row_index == mutant_accumulator.row_index);
    if (first) assume (original_accumulator.row_last == mutant_accumulator.row_last);
    if (first) assume (original_accumulator.near_same == mutant_accumulator.near_same);
    `SAME(row_open)
    `SAME(near_start)
    `SAME(near_first)
    `SAME(psum_ce)
    `SAME(psum_we)
    `SAME(psum_addr)
    `SAME(take_row)
    `SAME(take_sram)
    `SAME(deferred_add)
    `SAME(deferred_sum)
    `SAME(tile_end)
  end

  for (genvar c = 0; c < 16; c++) begin : same_row
    always_comb begin
      `SAME_ROW(row[c])
    end
  end

  // Share the read data of each partial-sum SRAM
  for (genvar m = 0; m < 4; m++) begin : same_sram
    always_comb begin
      assume (original_accumulator.u_psum[m].rdata == mutant_accumulator.u_psum[m].rdata);
    end
  end

  // Compare every port of the accumulator
  always_comb begin
    if (!first) begin
      port_drain_rd_data: assert (original_drain_rd_data == mutant_drain_rd_data);
      port_idle: assert (original_idle == mutant_idle);
      port_pair_start: assert (original_pair_start == mutant_pair_start);
      port_tile_end: assert (original_tile_end == mutant_tile_end);
    end
  end

  // Reach an index that the mutant holds apart, and each base of a row
  always_comb begin
    if (!first) begin
      index_differs: cover (original_accumulator.row_index != mutant_accumulator.row_index);
      base_from_sram: cover (original_accumulator.take_sram);
      base_from_row: cover (original_accumulator.near_start && !original_accumulator.near_first && original_accumulator.near_same);
      row_written: cover (original_tile_end);
    end
  end

  // Compare the SRAM requests, the address and data only where the macro uses them
  for (genvar m = 0; m < 4; m++) begin : sram_request
    always_comb begin
      if (!first) begin
        port_sram_ce: assert (original_accumulator.u_psum[m].u_sram.ce == mutant_accumulator.u_psum[m].u_sram.ce);
        if (original_accumulator.u_psum[m].u_sram.ce) begin
          port_sram_we: assert (original_accumulator.u_psum[m].u_sram.we == mutant_accumulator.u_psum[m].u_sram.we);
          port_sram_addr: assert (original_accumulator.u_psum[m].u_sram.addr == mutant_accumulator.u_psum[m].u_sram.addr);
        end
`ifndef CONTROL_PART
        if (original_accumulator.u_psum[m].u_sram.ce && original_accumulator.u_psum[m].u_sram.we) begin
          port_sram_wdata: assert (original_accumulator.u_psum[m].u_sram.wdata == mutant_accumulator.u_psum[m].u_sram.wdata);
        end
`endif
      end
    end
  end

endmodule
