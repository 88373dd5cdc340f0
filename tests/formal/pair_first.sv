// First pair after reset, from the hash unit through the pair queue

module pair_first (
  input  logic         clk,
  input  logic         rst,
  input  logic         p_valid,
  input  logic [31:0]  p_coord,
  input  logic [4:0]   p_offset,
  input  logic [127:0] p_feature,
  input  logic         p_last,
  input  logic         coord_ready,
  input  logic         clear_start,
  input  logic         out_ready
);

  // Hash unit and pair queue as the top level joins them
  logic         hashed_valid;
  logic         hashed_ready;
  logic [127:0] hashed_feature;
  logic [7:0]   hashed_index;
  logic [4:0]   hashed_offset;
  logic         hashed_first;
  logic         hashed_last;
  logic         out_valid;
  logic         out_first;

`ifndef HASH_UNIT
  `define HASH_UNIT hash_unit
`endif

  `HASH_UNIT u_hash_unit (
    .clk          (clk),
    .rst          (rst),
    .p_valid      (p_valid),
    .p_ready      (),
    .p_coord      (p_coord),
    .p_offset     (p_offset),
    .p_feature    (p_feature),
    .p_last       (p_last),
    .pair_valid   (hashed_valid),
    .pair_ready   (hashed_ready),
    .pair_feature (hashed_feature),
    .pair_index   (hashed_index),
    .pair_offset  (hashed_offset),
    .pair_first   (hashed_first),
    .pair_last    (hashed_last),
    .coord_valid  (),
    .coord_ready  (coord_ready),
    .coord_data   (),
    .clear_start  (clear_start),
    .clear_busy   (),
    .overflow     (),
    .busy         (),
    .parent_count ()
  );

  pair_queue u_pair_queue (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (hashed_valid),
    .in_ready    (hashed_ready),
    .in_feature  (hashed_feature),
    .in_index    (hashed_index),
    .in_offset   (hashed_offset),
    .in_first    (hashed_first),
    .in_last     (hashed_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_feature (),
    .out_index   (),
    .out_offset  (),
    .out_first   (out_first),
    .out_last    ()
  );

  // Reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (rst);
  end

  // Note whether a pair has left the queue since the last reset
  logic pair_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_seen <= 1'b0;
    end else if (out_valid && out_ready) begin
      pair_seen <= 1'b1;
    end
  end

  // Check the first pair after every reset
  always_comb begin
    if (!first && !rst && out_valid && out_ready && !pair_seen) begin
      first_pair_first: assert (out_first);
    end
  end

  // Reach a hit after the first pair
  // Written as an assertion that must fail, because abc bmc3 reaches the depth of the
  // table clear far sooner than a cover run does.
`ifdef REACH
  always_comb begin
    if (!first && !rst && out_valid && out_ready && pair_seen) begin
      hit_pair_leaves: assert (out_first);
    end
  end
`endif

  // Build the induction invariant
  // Every assertion below is proved along with the claim. The fault and reach runs leave
  // them out, so that their counterexamples end on the claim itself.
`ifndef CLAIM_ONLY
  // Note whether the hash unit has retired a pair since the last reset
  logic retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= 1'b0;
    end else if (hashed_valid && hashed_ready) begin
      retired <= 1'b1;
    end
  end

  // Hold the first pair at the queue head until it leaves
  always_comb begin
    if (!first) begin
      assert (u_pair_queue.count <= 4'd6);
      if (!retired) assert (u_pair_queue.count == 4'd0);
      if (retired && !pair_seen) assert (u_pair_queue.count != 4'd0);
      if (!rst && hashed_valid && hashed_ready && !retired) assert (hashed_first);
      if (!pair_seen && u_pair_queue.count != 4'd0) assert (u_pair_queue.entry[0][1]);
      if (!retired) assert (!u_hash_unit.held_hit);
    end
  end

  // Count the slots of each bank cleared since the last reset
  // The sweep writes slot clear_slot - 1 while clear_slot counts on, and a restarted
  // sweep rewrites slots below the count, so the count only rises.
  for (genvar m = 0; m < 4; m++) begin : bank
    logic [7:0] cleared;
    logic       write_pending;

    assign write_pending = u_hash_unit.u_hash_bank[m].u_port.ce_q && u_hash_unit.u_hash_bank[m].u_port.we_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        cleared <= 8'd0;
      end else if (write_pending && !u_hash_unit.u_hash_bank[m].u_port.wdata_q[40]
                   && {1'b0, u_hash_unit.u_hash_bank[m].u_port.addr_q} == cleared) begin
        cleared <= cleared + 8'd1;
      end
    end

    always_comb begin
      if (!first && !retired) begin
        assert (cleared <= 8'd128);
        if (write_pending) assert (!u_hash_unit.u_hash_bank[m].u_port.wdata_q[40]);
        if (u_hash_unit.clear_busy && u_hash_unit.clear_slot != 7'd0) begin
          assert (write_pending);
          assert (u_hash_unit.u_hash_bank[m].u_port.addr_q == u_hash_unit.clear_slot - 7'd1);
        end
        if (u_hash_unit.clear_busy) assert ({1'b0, u_hash_unit.clear_slot} <= cleared + 8'd1);
        if (!u_hash_unit.clear_busy) begin
          assert (cleared == 8'd128 || (cleared == 8'd127 && write_pending
                  && u_hash_unit.u_hash_bank[m].u_port.addr_q == 7'd127));
        end
        if (u_hash_unit.u_hash_bank[m].u_port.ce_q && !u_hash_unit.u_hash_bank[m].u_port.we_q) begin
          assert (cleared == 8'd128);
        end
        if (u_hash_unit.u_hash_bank[m].u_port.read_sampled) begin
          assert (u_hash_unit.u_hash_bank[m].u_sram.u_macro.was_read);
          assert (!u_hash_unit.u_hash_bank[m].u_sram.u_macro.read_valid);
        end
        if (u_hash_unit.u_hash_bank[m].u_port.data_valid) assert (!u_hash_unit.u_hash_bank[m].u_port.data_q[40]);
        assert (!u_hash_unit.u_hash_bank[m].u_port.result_hit);
      end
    end

    for (genvar a = 0; a < 128; a++) begin : slot
      always_comb begin
        if (!first && !retired && a < cleared) begin
          assert (!u_hash_unit.u_hash_bank[m].u_sram.u_macro.entry_valid[a]);
        end
      end
    end
  end
`endif

endmodule
