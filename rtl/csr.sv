// Register interface

module csr #(
  parameter int unsigned LANES = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic [1:0]   phase,
  input  logic         clear_pending,
  input  logic         load_open,
  input  logic         load_error,
  input  logic         load_cut,
  input  logic         overflow,
  input  logic [31:0]  pair_count,
  input  logic [31:0]  pair_cycles,
  output logic [511:0] bias,
  output logic [255:0] scale,
  output logic [5:0]   shift,
  output logic         relu
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = {16'h5CD0, 8'(LANES), 8'h01};

  logic        aw_capture_valid;
  logic [9:0]  aw_capture_word;
  logic        aw_ready_q;
  logic        aw_seen;
  logic        aw_take;
  logic        aw_full;
  logic [9:0]  aw_word;

  logic        w_capture_valid;
  logic [31:0] w_capture_data;
  logic [3:0]  w_capture_strb;
  logic        w_ready_q;
  logic        w_seen;
  logic        w_take;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        ar_capture_valid;
  logic [9:0]  ar_capture_word;
  logic        ar_ready_q;
  logic        ar_seen;
  logic        ar_take;
  logic        ar_full;
  logic [9:0]  ar_word;

  logic        write_go;
  logic        read_go;
  logic        read_first;
  logic        busy;
  logic        write_error;
  logic        write_config;
  logic        write_status;
  logic [15:0] write_bias;
  logic [15:0] write_scale;
  logic [31:0] byte_mask;
  logic [31:0] read_value;
  logic        read_error;

  logic [1:0]  phase_seen;
  logic        clear_seen;
  logic        load_open_seen;
  logic        load_error_seen;
  logic        load_cut_seen;
  logic        overflow_seen;
  logic        overflow_status;
  logic        weight_status;

  // Capture the pins
  // The low address bits are not captured, because every register is a whole word.
  always_ff @(posedge clk) begin
    aw_capture_valid <= axil_awvalid;
    aw_capture_word <= axil_awaddr[11:2];
    w_capture_valid <= axil_wvalid;
    w_capture_data <= axil_wdata;
    w_capture_strb <= axil_wstrb;
    ar_capture_valid <= axil_arvalid;
    ar_capture_word <= axil_araddr[11:2];
  end

  // Offer each ready on every second cycle while its holding register is empty, so
  // that a beat is seen before ready can be offered again.
  assign aw_take = aw_capture_valid & aw_seen & ~rst;
  assign w_take = w_capture_valid & w_seen & ~rst;
  assign ar_take = ar_capture_valid & ar_seen & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_ready_q <= 1'b0;
      w_ready_q <= 1'b0;
      ar_ready_q <= 1'b0;
      aw_seen <= 1'b0;
      w_seen <= 1'b0;
      ar_seen <= 1'b0;
    end else begin
      aw_ready_q <= ~aw_full & ~aw_ready_q & ~aw_take;
      w_ready_q <= ~w_full & ~w_ready_q & ~w_take;
      ar_ready_q <= ~ar_full & ~ar_ready_q & ~ar_take;
      aw_seen <= axil_awready;
      w_seen <= axil_wready;
      ar_seen <= axil_arready;
    end
  end

  assign axil_awready = aw_ready_q & ~rst;
  assign axil_wready = w_ready_q & ~rst;
  assign axil_arready = ar_ready_q & ~rst;

  // Hold one request of each channel
  always_ff @(posedge clk) begin
    if (rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (write_go) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end else if (write_go) begin
        w_full <= 1'b0;
      end
      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (read_go) begin
        ar_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= aw_capture_word;
    end
    if (w_take) begin
      w_data <= w_capture_data;
      w_strb <= w_capture_strb;
    end
    if (ar_take) begin
      ar_word <= ar_capture_word;
    end
  end

  // Mark a read held while no whole write is
  // The mark comes a cycle after the read. In that cycle either no whole write is held, or
  // the write arrived with the read or before it and goes first, so the delay changes no order.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_first <= 1'b0;
    end else if (read_go) begin
      read_first <= 1'b0;
    end else if (ar_full & ~(aw_full & w_full)) begin
      read_first <= 1'b1;
    end
  end

  // Serve one transaction at a time, the earlier first and a write on a tie
  assign write_go = aw_full & w_full & ~read_first & ~axil_bvalid & ~axil_rvalid;
  assign read_go = ar_full & (read_first | ~(aw_full & w_full)) & ~axil_bvalid & ~axil_rvalid;

  // Sample the core status
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_seen <= 2'd0;
      clear_seen <= 1'b0;
      load_open_seen <= 1'b0;
      load_error_seen <= 1'b0;
      load_cut_seen <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      phase_seen <= phase;
      clear_seen <= clear_pending;
      load_open_seen <= load_open;
      load_error_seen <= load_error;
      load_cut_seen <= load_cut;
      overflow_seen <= overflow;
    end
  end

  assign busy = phase_seen[1];

  // Decode the write
  for (genvar b = 0; b < 4; b++) begin : strobe_byte
    assign byte_mask[8*b +: 8] = {8{w_strb[b]}};
  end

  always_comb begin
    write_config = 1'b0;
    write_status = 1'b0;
    write_bias = 16'd0;
    write_scale = 16'd0;
    write_error = 1'b0;
    if (aw_word == 10'h001) begin
      write_config = ~busy;
      write_error = busy;
    end else if (aw_word == 10'h002) begin
      write_status = 1'b1;
    end else if (aw_word[9:4] == 6'h01) begin
      write_bias[aw_word[3:0]] = ~busy;
      write_error = busy;
    end else if (aw_word[9:4] == 6'h02) begin
      write_scale[aw_word[3:0]] = ~busy;
      write_error = busy;
    end else begin
      write_error = 1'b1;
    end
  end

  // Store the parameters
  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= 6'd0;
      relu <= 1'b0;
    end else if (write_go & write_config) begin
      if (w_strb[0]) begin
        shift <= w_data[5:0];
      end
      if (w_strb[1]) begin
        relu <= w_data[8];
      end
    end
  end

  for (genvar c = 0; c < 16; c++) begin : channel
    always_ff @(posedge clk) begin
      if (rst) begin
        bias[32*c +: 32] <= 32'd0;
        scale[16*c +: 16] <= 16'd1;
      end else begin
        if (write_go & write_bias[c]) begin
          bias[32*c +: 32] <= (w_data & byte_mask) | (bias[32*c +: 32] & ~byte_mask);
        end
        if (write_go & write_scale[c]) begin
          scale[16*c +: 16] <= (w_data[15:0] & byte_mask[15:0]) | (scale[16*c +: 16] & ~byte_mask[15:0]);
        end
      end
    end
  end

  // Keep the sticky status. A new event wins over a clear in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_status <= 1'b0;
      weight_status <= 1'b0;
    end else begin
      if (overflow_seen) begin
        overflow_status <= 1'b1;
      end else if (write_go & write_status & w_strb[0] & w_data[0]) begin
        overflow_status <= 1'b0;
      end
      if (load_error_seen | load_cut_seen) begin
        weight_status <= 1'b1;
      end else if (write_go & write_status & w_strb[0] & w_data[1]) begin
        weight_status <= 1'b0;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    if (ar_word == 10'h000) begin
      read_value = ID_VALUE;
    end else if (ar_word == 10'h001) begin
      read_value = {23'd0, relu, 2'd0, shift};
    end else if (ar_word == 10'h002) begin
      read_value = {24'd0, load_open_seen, clear_seen, phase_seen, 2'd0, weight_status, overflow_status};
    end else if (ar_word == 10'h003) begin
      read_value = pair_count;
    end else if (ar_word == 10'h004) begin
      read_value = pair_cycles;
    end else if (ar_word[9:4] == 6'h01) begin
      read_value = bias[32*ar_word[3:0] +: 32];
    end else if (ar_word[9:4] == 6'h02) begin
      read_value = {16'd0, scale[16*ar_word[3:0] +: 16]};
    end else begin
      read_error = 1'b1;
    end
  end

  // Drive the responses
  // bready and rready reach these load enables directly from the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
      axil_rvalid <= 1'b0;
      axil_rresp <= OKAY;
      axil_rdata <= 32'd0;
    end else begin
      if (write_go) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_error ? SLVERR : OKAY;
      end else if (axil_bready) begin
        axil_bvalid <= 1'b0;
      end
      if (read_go) begin
        axil_rvalid <= 1'b1;
        axil_rresp <= read_error ? SLVERR : OKAY;
        axil_rdata <= read_value;
      end else if (axil_rready) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
