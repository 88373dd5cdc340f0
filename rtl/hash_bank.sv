// Hash bank port and probe run

module hash_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [6:0]  clear_slot,
  input  logic        start,
  input  logic [6:0]  start_slot,
  input  logic        stop,
  input  logic        insert,
  input  logic [31:0] key,
  input  logic [7:0]  index,
  output logic        probe_hit,
  output logic        run_done,
  output logic [7:0]  hit_index,
  output logic [7:0]  occupancy,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [6:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
);

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [40:0] wdata_q;
  logic        active;
  logic        issuing;
  logic [6:0]  issue_count;
  logic        read_sampled;
  logic        data_valid;
  logic [40:0] data_q;
  logic        result_live;
  logic        result_hit;
  logic        result_end;
  logic [7:0]  result_index;
  logic        judge;
  logic        last_slot;
  logic [6:0]  probe_slot;
  logic [6:0]  probe_count;
  logic        probe_valid;
  logic        run_end;
  logic        keep_issuing;

  assign sram_ce = ce_q;
  assign sram_we = we_q;
  assign sram_addr = addr_q;
  assign sram_wdata = {23'd0, wdata_q};

  // Report the registered probe result
  assign probe_valid = result_live;
  assign probe_hit = result_hit;
  assign run_end = result_end;
  assign run_done = ~active | result_end;
  assign hit_index = result_index;

  // Stream reads one slot a cycle ahead of the compare
  assign keep_issuing = issuing & ~stop & ~run_end & (issue_count != 7'd127);

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= 7'd0;
      wdata_q <= 41'd0;
      issuing <= 1'b0;
      issue_count <= 7'd0;
    end else if (clear) begin
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= clear_slot;
      wdata_q <= 41'd0;
      issuing <= 1'b0;
    end else if (insert) begin
      ce_q <= 1'b1;
      we_q <= 1'b1;
      addr_q <= probe_slot;
      wdata_q <= {1'b1, index, key};
      issuing <= 1'b0;
    end else if (start) begin
      ce_q <= 1'b1;
      we_q <= 1'b0;
      addr_q <= start_slot;
      issuing <= 1'b1;
      issue_count <= 7'd0;
    end else if (keep_issuing) begin
      ce_q <= 1'b1;
      we_q <= 1'b0;
      addr_q <= addr_q + 7'd1;
      issue_count <= issue_count + 7'd1;
    end else begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      issuing <= 1'b0;
    end
  end

  // Track reads of the current run
  // A stop drops the reads still in flight, because a new run may start in the same cycle
  // and must not judge the old run's entries.
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      read_sampled <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_sampled <= ce_q & ~we_q & issuing & ~stop;
      data_valid <= read_sampled & ~stop;
    end
  end

  // Register read data before the compare
  always_ff @(posedge clk) begin
    if (read_sampled) begin
      data_q <= sram_rdata[40:0];
    end
  end

  // Compare the entry with the key
  // The result register already folds in whether the run is still live and whether this
  // is its 128th slot, which keeps the lookup decision to a few gates.
  assign judge = data_valid & active & ~run_end & ~stop;
  assign last_slot = (probe_valid & ~run_end) ? (probe_count == 7'd126) : (probe_count == 7'd127);

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      result_live <= 1'b0;
      result_hit <= 1'b0;
      result_end <= 1'b0;
    end else begin
      result_live <= judge;
      result_hit <= judge & data_q[40] & (data_q[31:0] == key);
      result_end <= judge & (~data_q[40] | last_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      result_index <= data_q[39:32];
    end
  end

  // Advance the compare pointer
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      active <= 1'b0;
      probe_slot <= 7'd0;
      probe_count <= 7'd0;
    end else if (start) begin
      active <= 1'b1;
      probe_slot <= start_slot;
      probe_count <= 7'd0;
    end else if (stop | run_end) begin
      active <= 1'b0;
    end else if (probe_valid) begin
      probe_slot <= probe_slot + 7'd1;
      probe_count <= probe_count + 7'd1;
    end
  end

  // Count entries
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      occupancy <= 8'd0;
    end else if (insert) begin
      occupancy <= occupancy + 8'd1;
    end
  end

endmodule
