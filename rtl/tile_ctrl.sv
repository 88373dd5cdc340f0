// Tile control

module tile_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        vox_accepted,
  input  logic        vox_accepted_last,
  output logic        vox_allow,
  input  logic        wgt_accepted,
  input  logic        wgt_accepted_last,
  input  logic        load_open,
  output logic        wgt_allow,
  input  logic        overflow,
  output logic        clear_start,
  input  logic        clear_busy,
  input  logic [8:0]  parent_count,
  input  logic        pair_start,
  input  logic        tile_end,
  output logic        drain_start,
  output logic [8:0]  drain_rows,
  input  logic        drain_done,
  output logic [1:0]  phase,
  output logic        clear_pending,
  output logic [31:0] pair_count,
  output logic [31:0] pair_cycles
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] TILE = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  logic [1:0]  slot;
  logic        vox_offered;
  logic        last_seen;
  logic        clear_seen;
  logic        drain_finished;
  logic        drain_exit;
  logic        tile_open;
  logic        tile_close;
  logic        timing_pairs;
  logic [31:0] pair_timer;
  logic        idle_free;

  // Offer voxels and weights in turn while idle, one cycle each with a gap after it.
  // The gap lets a transfer reach the capture flops and close the other ready before
  // that one is offered.
  assign idle_free = (phase == IDLE) & ~clear_pending & ~load_open & ~vox_accepted & ~wgt_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Offer voxels on every second cycle of a tile, so that the voxel after the one with
  // vox_last can never transfer.
  always_comb begin
    vox_allow = idle_free & (slot == 2'd0);
    if (phase == TILE) begin
      vox_allow = ~overflow & ~last_seen & ~vox_offered & ~vox_accepted_last;
    end
  end

  // Stop offering weights one cycle before a load or a drain hands over to idle, so that
  // no beat is in flight when the idle pattern offers a voxel.
  assign drain_exit = drain_finished & ~clear_pending;

  always_comb begin
    wgt_allow = idle_free & (slot == 2'd2);
    if (phase == LOAD) begin
      wgt_allow = load_open & ~wgt_accepted_last;
    end
    if (phase == DRAIN) begin
      wgt_allow = ~wgt_accepted_last & ~drain_exit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vox_offered <= 1'b0;
    end else begin
      vox_offered <= vox_allow;
    end
  end

  // Step the phase
  assign tile_open = (phase == IDLE) & vox_accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (vox_accepted) begin
            phase <= TILE;
          end else if (load_open | wgt_accepted) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          if (~load_open & ~wgt_accepted) begin
            phase <= IDLE;
          end
        end
        TILE: begin
          if (tile_end) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (drain_exit) begin
            phase <= (load_open | wgt_accepted) ? LOAD : IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_seen <= 1'b0;
    end else if (tile_open) begin
      last_seen <= vox_accepted_last;
    end else if ((phase == TILE) & vox_accepted_last) begin
      last_seen <= 1'b1;
    end
  end

  // Clear the table after reset and after each tile, and start the drain with it
  assign tile_close = (phase == TILE) & tile_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start <= 1'b1;
      clear_pending <= 1'b1;
      clear_seen <= 1'b0;
    end else begin
      clear_start <= tile_close;
      if (tile_close) begin
        clear_pending <= 1'b1;
        clear_seen <= 1'b0;
      end else if (clear_seen & ~clear_busy) begin
        clear_pending <= 1'b0;
        clear_seen <= 1'b0;
      end else if (clear_busy & ~clear_start) begin
        clear_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_start <= 1'b0;
      drain_finished <= 1'b0;
    end else begin
      drain_start <= tile_close;
      if (tile_close) begin
        drain_finished <= 1'b0;
      end else if (drain_done) begin
        drain_finished <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_rows <= 9'd0;
    end else if (tile_close) begin
      drain_rows <= parent_count;
    end
  end

  // Count pairs and the cycles between the first and the latest
  always_ff @(posedge clk) begin
    if (rst | tile_open) begin
      pair_count <= 32'd0;
      pair_cycles <= 32'd0;
      pair_timer <= 32'd0;
      timing_pairs <= 1'b0;
    end else begin
      if (pair_start) begin
        pair_count <= pair_count + 32'd1;
        pair_cycles <= timing_pairs ? pair_timer : 32'd0;
        timing_pairs <= 1'b1;
      end
      if (pair_start & ~timing_pairs) begin
        pair_timer <= 32'd1;
      end else if (timing_pairs & (phase == TILE)) begin
        pair_timer <= pair_timer + 32'd1;
      end
    end
  end

endmodule
