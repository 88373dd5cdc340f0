// Slot tag miter of the MAC array and accumulator

module slot_tag (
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

  // Original pair
  logic         original_pair_ready;
  logic         original_wgt_rd_en;
  logic [7:0]   original_wgt_rd_addr;
  logic         original_dot_valid;
  logic [3:0]   original_dot_slot;
  logic [7:0]   original_dot_index;
  logic         original_dot_last;
  logic         original_ahead_start;
  logic [7:0]   original_ahead_index;
  logic         original_ahead_first;
  logic         original_in_flight;
  logic         original_busy;
  logic [511:0] original_drain_rd_data;
  logic         original_idle;
  logic         original_pair_start;
  logic         original_tile_end;

  mac_array original_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_ready   (original_pair_ready),
    .pair_feature (pair_feature),
    .pair_index   (pair_index),
    .pair_offset  (pair_offset),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .wgt_rd_en    (original_wgt_rd_en),
    .wgt_rd_addr  (original_wgt_rd_addr),
    .wgt_rd_even  (wgt_rd_even),
    .wgt_rd_odd   (wgt_rd_odd),
    .dot_valid    (original_dot_valid),
    .dot_slot     (original_dot_slot),
    .dot_index    (original_dot_index),
    .dot_last     (original_dot_last),
    .dot_sum      (),
    .ahead_start  (original_ahead_start),
    .ahead_index  (original_ahead_index),
    .ahead_first  (original_ahead_first),
    .in_flight    (original_in_flight),
    .busy         (original_busy)
  );

  accumulator original_accumulator (
    .clk           (clk),
    .rst           (rst),
    .dot_valid     (original_dot_valid),
    .dot_slot      (original_dot_slot),
    .dot_index     (original_dot_index),
    .dot_last      (original_dot_last),
    .dot_sum       (dot_sum),
    .ahead_start   (original_ahead_start),
    .ahead_index   (original_ahead_index),
    .ahead_first   (original_ahead_first),
    .in_flight     (original_in_flight),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (original_drain_rd_data),
    .idle          (original_idle),
    .pair_start    (original_pair_start),
    .tile_end      (original_tile_end)
  );

  // Mutant pair
  logic         mutant_pair_ready;
  logic         mutant_wgt_rd_en;
  logic [7:0]   mutant_wgt_rd_addr;
  logic         mutant_dot_valid;
  logic [3:0]   mutant_dot_slot;
  logic [7:0]   mutant_dot_index;
  logic         mutant_dot_last;
  logic         mutant_ahead_start;
  logic [7:0]   mutant_ahead_index;
  logic         mutant_ahead_first;
  logic         mutant_in_flight;
  logic         mutant_busy;
  logic [511:0] mutant_drain_rd_data;
  logic         mutant_idle;
  logic         mutant_pair_start;
  logic         mutant_tile_end;

  mac_array_mutant mutant_array (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pair_valid   (pair_valid),
    .pair_ready   (mutant_pair_ready),
    .pair_feature (pair_feature),
    .pair_index   (pair_index),
    .pair_offset  (pair_offset),
    .pair_first   (pair_first),
    .pair_last    (pair_last),
    .wgt_rd_en    (mutant_wgt_rd_en),
    .wgt_rd_addr  (mutant_wgt_rd_addr),
    .wgt_rd_even  (wgt_rd_even),
    .wgt_rd_odd   (wgt_rd_odd),
    .dot_valid    (mutant_dot_valid),
    .dot_slot     (mutant_dot_slot),
    .dot_index    (mutant_dot_index),
    .dot_last     (mutant_dot_last),
    .dot_sum      (),
    .ahead_start  (mutant_ahead_start),
    .ahead_index  (mutant_ahead_index),
    .ahead_first  (mutant_ahead_first),
    .in_flight    (mutant_in_flight),
    .busy         (mutant_busy)
  );

  accumulator mutant_accumulator (
    .clk           (clk),
    .rst           (rst),
    .dot_valid     (mutant_dot_valid),
    .dot_slot      (mutant_dot_slot),
    .dot_index     (mutant_dot_index),
    .dot_last      (mutant_dot_last),
    .dot_sum       (dot_sum),
    .ahead_start   (mutant_ahead_start),
    .ahead_index   (mutant_ahead_index),
    .ahead_first   (mutant_ahead_first),
    .in_flight     (mutant_in_flight),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (mutant_drain_rd_data),
    .idle          (mutant_idle),
    .pair_start    (mutant_pair_start),
    .tile_end      (mutant_tile_end)
  );

  // Start both copies from one power-up state, with reset in the first cycle
  // Each register pair is assumed equal in the first cycle and asserted equal after it,
  // which gives the induction its invariant. The fault and reach runs keep only the
  // power-up assumptions, so that their counterexamples end on a port.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

`define ASSUME_SAME(path, name) assume (original_``path.name == mutant_``path.name);
`define ASSERT_SAME(path, name) assert (original_``path.name == mutant_``path.name);
`ifdef CLAIM_ONLY
  `define SAME(path, name) if (first) `ASSUME_SAME(path, name)
  `define SAME_VALID(path, stage) if (first) `ASSUME_SAME(path, stage``_slot)
`else
  `define SAME(path, name) if (first) `ASSUME_SAME(path, name) else `ASSERT_SAME(path, name)
  `define SAME_VALID(path, stage) if (first) `ASSUME_SAME(path, stage``_slot) else if (original_``path.stage``_valid) `ASSERT_SAME(path, stage``_slot)
`endif

  always_comb begin
    if (first) assume (rst);
    `SAME(array, issue_valid)
    `SAME(array, issue_slot)
    `SAME(array, issue_offset)
    `SAME(array, issue_index)
    `SAME(array, issue_first)
    `SAME(array, issue_last)
    `SAME(array, fetch_valid)
    `SAME(array, fetch_slot)
    `SAME(array, fetch_index)
    `SAME(array, fetch_first)
    `SAME(array, fetch_last)
    `SAME(array, multiply_valid)
    `SAME(array, multiply_slot)
    `SAME(array, multiply_index)
    `SAME(array, multiply_first)
    `SAME(array, multiply_last)
    `SAME(array, resolve_valid)
    `SAME(array, resolve_slot)
    `SAME(array, resolve_index)
    `SAME(array, resolve_first)
    `SAME(array, resolve_last)
    `SAME(array, tree_valid)
    `SAME_VALID(array, tree)
    `SAME(array, tree_index)
    `SAME(array, tree_first)
    `SAME(array, tree_last)
    `SAME(array, final_valid)
    `SAME_VALID(array, final)
    `SAME(array, final_index)
    `SAME(array, final_last)
    `SAME(array, dot_valid)
    `SAME_VALID(array, dot)
    `SAME(array, dot_index)
    `SAME(array, dot_last)
    `SAME(accumulator, row_open)
    `SAME(accumulator, row_index)
    `SAME(accumulator, row_last)
    `SAME(accumulator, near_start)
    `SAME(accumulator, near_first)
    `SAME(accumulator, near_same)
    `SAME(accumulator, psum_ce)
    `SAME(accumulator, psum_we)
    `SAME(accumulator, psum_addr)
    `SAME(accumulator, take_row)
    `SAME(accumulator, take_sram)
    `SAME(accumulator, deferred_add)
    `SAME(accumulator, deferred_sum)
    `SAME(accumulator, tile_end)
  end

  for (genvar c = 0; c < 16; c++) begin : same_row
    always_comb begin
      `SAME(accumulator, row[c])
    end
  end

  // Bound the slot tags of the original while valid
`ifndef CLAIM_ONLY
  always_comb begin
    if (!first) begin
      if (original_array.issue_valid) assert (original_array.issue_slot <= 4'd7);
      if (original_array.fetch_valid) assert (original_array.fetch_slot <= 4'd7);
      if (original_array.multiply_valid) assert (original_array.multiply_slot <= 4'd7);
      if (original_array.resolve_valid) assert (original_array.resolve_slot <= 4'd7);
      if (original_array.tree_valid) assert (original_array.tree_slot <= 4'd7);
      if (original_array.final_valid) assert (original_array.final_slot <= 4'd7);
      if (original_array.dot_valid) assert (original_array.dot_slot <= 4'd7);
    end
  end
`endif

  // Share the read data of each partial-sum SRAM
  for (genvar m = 0; m < 4; m++) begin : same_sram
    always_comb begin
      assume (original_accumulator.u_psum[m].rdata == mutant_accumulator.u_psum[m].rdata);
    end
  end

  // Compare the MAC array ports, dot_slot only with dot_valid as the accumulator reads it
  // These are left out of the fault and reach runs, which judge the pair by its own ports.
`ifndef CLAIM_ONLY
  always_comb begin
    if (!first) begin
      array_dot_valid: assert (original_dot_valid == mutant_dot_valid);
      if (original_dot_valid) array_dot_slot: assert (original_dot_slot == mutant_dot_slot);
      array_dot_index: assert (original_dot_index == mutant_dot_index);
      array_dot_last: assert (original_dot_last == mutant_dot_last);
      array_ahead_start: assert (original_ahead_start == mutant_ahead_start);
      array_ahead_index: assert (original_ahead_index == mutant_ahead_index);
      array_ahead_first: assert (original_ahead_first == mutant_ahead_first);
      array_in_flight: assert (original_in_flight == mutant_in_flight);
    end
  end
`endif

  // Compare every port that leaves the pair
  always_comb begin
    if (!first) begin
      port_pair_ready: assert (original_pair_ready == mutant_pair_ready);
      port_wgt_rd_en: assert (original_wgt_rd_en == mutant_wgt_rd_en);
      port_wgt_rd_addr: assert (original_wgt_rd_addr == mutant_wgt_rd_addr);
      port_busy: assert (original_busy == mutant_busy);
      port_drain_rd_data: assert (original_drain_rd_data == mutant_drain_rd_data);
      port_idle: assert (original_idle == mutant_idle);
      port_pair_start: assert (original_pair_start == mutant_pair_start);
      port_tile_end: assert (original_tile_end == mutant_tile_end);
    end
  end

  // Reach a tag that the mutant drops, a dot_slot that differs, and a finished row
  always_comb begin
    if (!first) begin
      tag_differs: cover (original_array.dot_valid && original_array.tree_slot != mutant_array.tree_slot);
      dot_slot_differs: cover (!original_dot_valid && original_dot_slot != mutant_dot_slot && original_accumulator.row_open);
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
        if (original_accumulator.u_psum[m].u_sram.ce && original_accumulator.u_psum[m].u_sram.we) begin
          port_sram_wdata: assert (original_accumulator.u_psum[m].u_sram.wdata == mutant_accumulator.u_psum[m].u_sram.wdata);
        end
      end
    end
  end

endmodule
