// Hash unit

module hash_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         p_valid,
  output logic         p_ready,
  input  logic [31:0]  p_coord,
  input  logic [4:0]   p_offset,
  input  logic [127:0] p_feature,
  input  logic         p_last,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [127:0] pair_feature,
  output logic [7:0]   pair_index,
  output logic [4:0]   pair_offset,
  output logic         pair_first,
  output logic         pair_last,
  output logic         coord_valid,
  input  logic         coord_ready,
  output logic [39:0]  coord_data,
  input  logic         clear_start,
  output logic         clear_busy,
  output logic         overflow,
  output logic         busy,
  output logic [8:0]   parent_count
);

  logic [8:0]   first_hash;
  logic [8:0]   second_hash;
  logic [1:0]   second_step;
  logic [1:0]   first_bank;
  logic [1:0]   second_bank;

  logic         issue_valid;
  logic [31:0]  issue_key;
  logic [4:0]   issue_offset;
  logic [127:0] issue_feature;
  logic         issue_last;
  logic [1:0]   issue_bank0;
  logic [6:0]   issue_slot0;
  logic [1:0]   issue_bank1;
  logic [6:0]   issue_slot1;
  logic [7:0]   occupancy0;
  logic [7:0]   occupancy1;

  logic         lookup_valid;
  logic         lookup_probing;
  logic [31:0]  lookup_key;
  logic [4:0]   lookup_offset;
  logic [127:0] lookup_feature;
  logic         lookup_last;
  logic [1:0]   lookup_bank0;
  logic [1:0]   lookup_bank1;
  logic [1:0]   insert_bank;
  logic [1:0]   emptier_bank;
  logic [1:0]   shorter_bank;
  logic         shorter_found;
  logic         ended0;
  logic         ended1;
  logic         held_hit;
  logic         held_miss;
  logic [7:0]   held_index;

  logic [3:0]   bank_hit;
  logic [3:0]   bank_done;
  logic [7:0]   bank_index [0:3];
  logic [7:0]   bank_occupancy [0:3];
  logic [3:0]   bank_start;
  logic [6:0]   bank_start_slot [0:3];
  logic [3:0]   bank_insert;
  logic [3:0]   sram_ce;
  logic [3:0]   sram_we;
  logic [6:0]   sram_addr [0:3];
  logic [63:0]  sram_wdata [0:3];
  logic [63:0]  sram_rdata [0:3];

  logic         live_hit;
  logic         live_miss;
  logic         decide;
  logic [7:0]   live_index;
  logic         want_hit;
  logic         want_miss;
  logic         coord_room;
  logic         table_full;
  logic         retire_hit;
  logic         retire_miss;
  logic         retire;
  logic         start;

  logic         count_stale;
  logic [8:0]   next_count;
  logic [7:0]   next_index;
  logic [6:0]   clear_slot;

  logic [39:0]  coord_entry [0:3];
  logic [1:0]   coord_write;
  logic [1:0]   coord_read;
  logic [2:0]   coord_count;
  logic         coord_load;

  // Hash the incoming key
  // Each hash bit is the parity of the key bits in its mask. The masks come from
  // scripts/hash_masks.py, which picks them so that patches, blocks and lines of
  // parents spread over the banks and start slots.
  localparam logic [287:0] FIRST_MASK = {
    32'h20000052,
    32'h4C001001,
    32'h61108010,
    32'h64002024,
    32'h020041C1,
    32'h20083008,
    32'h0000102B,
    32'h04228081,
    32'h12101104
  };
  localparam logic [287:0] SECOND_MASK = {
    32'h0400B022,
    32'h20047001,
    32'h03000132,
    32'h45010420,
    32'h09001604,
    32'h20480001,
    32'h60008510,
    32'h00007061,
    32'h41440140
  };

  for (genvar i = 0; i < 9; i++) begin : u_hash_bit
    assign first_hash[i] = ^(p_coord & FIRST_MASK[32 * i +: 32]);
    assign second_hash[i] = ^(p_coord & SECOND_MASK[32 * i +: 32]);
  end

  assign second_step = (second_hash[1:0] == 2'b00) ? 2'b01 : second_hash[1:0];
  assign first_bank = first_hash[1:0];
  assign second_bank = first_hash[1:0] ^ second_step;

  // Hold the next parent while the current lookup runs
  assign p_ready = ~issue_valid & ~overflow;

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      issue_valid <= 1'b0;
    end else if (p_valid & p_ready) begin
      issue_valid <= 1'b1;
    end else if (start) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p_valid & p_ready) begin
      issue_key <= p_coord;
      issue_offset <= p_offset;
      issue_feature <= p_feature;
      issue_last <= p_last;
      issue_bank0 <= first_bank;
      issue_slot0 <= first_hash[8:2];
      issue_bank1 <= second_bank;
      issue_slot1 <= second_hash[8:2];
    end
  end

  // Combine the bank results
  always_comb begin
    live_index = 8'd0;
    for (int b = 0; b < 4; b++) begin
      if (bank_hit[b]) begin
        live_index = live_index | bank_index[b];
      end
    end
  end

  assign live_hit = lookup_probing & (|bank_hit);
  assign live_miss = lookup_probing & ~(|bank_hit) & (&bank_done);
  assign decide = live_hit | live_miss;

  // Offer the result in issue order
  // pair_valid never depends on pair_ready. Coordinate room can only grow while a miss
  // waits, so an offered pair stays valid until it is taken.
  assign want_hit = live_hit | held_hit;
  assign want_miss = live_miss | held_miss;
  assign coord_room = coord_count != 3'd4;
  assign table_full = ~count_stale & parent_count[8];
  assign pair_valid = want_hit | (want_miss & coord_room & ~table_full);
  assign retire = pair_valid & pair_ready;
  assign retire_hit = retire & want_hit;
  assign retire_miss = retire & want_miss;

  // Start a lookup once the previous one has retired. After an insert the next start
  // waits one cycle, so that its first read follows the write into the same bank.
  assign start = issue_valid & ~clear_busy & ~overflow & (~lookup_valid | retire_hit);

  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      lookup_valid <= 1'b0;
      lookup_probing <= 1'b0;
      held_hit <= 1'b0;
      held_miss <= 1'b0;
    end else if (start) begin
      lookup_valid <= 1'b1;
      lookup_probing <= 1'b1;
      held_hit <= 1'b0;
      held_miss <= 1'b0;
    end else if (retire) begin
      lookup_valid <= 1'b0;
      lookup_probing <= 1'b0;
      held_hit <= 1'b0;
      held_miss <= 1'b0;
    end else if (decide) begin
      lookup_probing <= 1'b0;
      held_hit <= live_hit;
      held_miss <= live_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      held_index <= live_index;
    end
  end

  // Load the lookup
  always_ff @(posedge clk) begin
    if (start) begin
      lookup_key <= issue_key;
      lookup_offset <= issue_offset;
      lookup_feature <= issue_feature;
      lookup_last <= issue_last;
      lookup_bank0 <= issue_bank0;
      lookup_bank1 <= issue_bank1;
    end
  end

  // Pick the candidate bank whose run ended first
  // Both runs start in the same cycle and read one slot a cycle, so the run that ends
  // first is the shorter one. Inserting there keeps runs short. When both end in the
  // same cycle the emptier bank takes the parent. Occupancy only changes when a lookup
  // retires, so the emptier bank registered one cycle after the start holds until the
  // lookup decides, and a miss decides no earlier than the cycle after its shorter run
  // ended, so shorter_bank is loaded by then.
  assign occupancy0 = bank_occupancy[lookup_bank0];
  assign occupancy1 = bank_occupancy[lookup_bank1];
  assign ended0 = bank_done[lookup_bank0];
  assign ended1 = bank_done[lookup_bank1];

  always_ff @(posedge clk) begin
    emptier_bank <= (occupancy1 < occupancy0) ? lookup_bank1 : lookup_bank0;
  end

  always_ff @(posedge clk) begin
    if (rst | clear_start | start) begin
      shorter_found <= 1'b0;
    end else if (lookup_probing & ~shorter_found & (ended0 ^ ended1)) begin
      shorter_found <= 1'b1;
      shorter_bank <= ended0 ? lookup_bank0 : lookup_bank1;
    end
  end

  assign insert_bank = shorter_found ? shorter_bank : emptier_bank;

  // Drive the four banks
  for (genvar m = 0; m < 4; m++) begin : u_hash_bank
    localparam logic [1:0] BANK = m;

    assign bank_start[m] = start & ((issue_bank0 == BANK) | (issue_bank1 == BANK));
    assign bank_start_slot[m] = (issue_bank0 == BANK) ? issue_slot0 : issue_slot1;
    assign bank_insert[m] = retire_miss & (insert_bank == BANK);

    hash_bank u_port (
      .clk(clk),
      .rst(rst),
      .clear(clear_busy),
      .clear_slot(clear_slot),
      .start(bank_start[m]),
      .start_slot(bank_start_slot[m]),
      .stop(decide),
      .insert(bank_insert[m]),
      .key(lookup_key),
      .index(next_index),
      .probe_hit(bank_hit[m]),
      .run_done(bank_done[m]),
      .hit_index(bank_index[m]),
      .occupancy(bank_occupancy[m]),
      .sram_ce(sram_ce[m]),
      .sram_we(sram_we[m]),
      .sram_addr(sram_addr[m]),
      .sram_wdata(sram_wdata[m]),
      .sram_rdata(sram_rdata[m])
    );

    sram_128x64 u_sram (
      .clk(clk),
      .ce(sram_ce[m]),
      .we(sram_we[m]),
      .addr(sram_addr[m]),
      .wdata(sram_wdata[m]),
      .rdata(sram_rdata[m])
    );
  end

  // Allocate indices at retirement
  // The count of a finished tile stays visible through its drain and restarts with
  // the first insert of the next tile.
  assign next_index = count_stale ? 8'd0 : parent_count[7:0];
  assign next_count = {1'b0, next_index} + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      parent_count <= 9'd0;
      count_stale <= 1'b0;
    end else if (clear_start) begin
      count_stale <= 1'b1;
    end else if (retire_miss) begin
      parent_count <= next_count;
      count_stale <= 1'b0;
    end
  end

  // Raise overflow on a miss with all 256 indices taken
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow <= 1'b0;
    end else if (want_miss & table_full) begin
      overflow <= 1'b1;
    end
  end

  // Send the pair
  assign pair_feature = lookup_feature;
  assign pair_offset = lookup_offset;
  assign pair_first = ~want_hit;
  assign pair_last = lookup_last;
  assign pair_index = want_hit ? (held_hit ? held_index : live_index) : next_index;

  // Queue new parent coordinates
  always_ff @(posedge clk) begin
    if (retire_miss) begin
      coord_entry[coord_write] <= {next_index, lookup_key};
    end
  end

  assign coord_load = (coord_count != 3'd0) & (~coord_valid | coord_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      coord_write <= 2'd0;
      coord_read <= 2'd0;
      coord_count <= 3'd0;
    end else begin
      if (retire_miss) begin
        coord_write <= coord_write + 2'd1;
      end
      if (coord_load) begin
        coord_read <= coord_read + 2'd1;
      end
      coord_count <= coord_count + {2'b00, retire_miss} - {2'b00, coord_load};
    end
  end

  // Load the coordinate output register
  // coord_ready comes straight from its pin into this load enable and the FIFO pop,
  // as the port rules allow for the ready of an output stream.
  always_ff @(posedge clk) begin
    if (rst) begin
      coord_valid <= 1'b0;
    end else if (coord_load) begin
      coord_valid <= 1'b1;
    end else if (coord_ready) begin
      coord_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coord_load) begin
      coord_data <= coord_entry[coord_read];
    end
  end

  // Clear every slot after reset and at each tile end
  always_ff @(posedge clk) begin
    if (rst | clear_start) begin
      clear_busy <= 1'b1;
      clear_slot <= 7'd0;
    end else if (clear_busy) begin
      clear_slot <= clear_slot + 7'd1;
      if (clear_slot == 7'd127) begin
        clear_busy <= 1'b0;
      end
    end
  end

  assign busy = issue_valid | lookup_valid;

endmodule
