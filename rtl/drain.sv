// Row drain and requantization

module drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [8:0]   row_count,

  output logic         drain_rd_en,
  output logic [7:0]   drain_rd_addr,
  input  logic [511:0] drain_rd_data,

  input  logic [511:0] bias,
  input  logic [255:0] scale,
  input  logic [5:0]   shift,
  input  logic         relu,

  output logic         feat_valid,
  input  logic         feat_ready,
  output logic [135:0] feat_data,
  output logic         feat_last,

  output logic         done,
  output logic         busy
);

  // Count words left after each carry-save level
  function automatic int csa_words(int first, int level);
    int words;
    words = first;
    for (int l = 0; l < level; l++) begin
      words = 2 * (words / 3) + words % 3;
    end
    return words;
  endfunction

  localparam int PRODUCT_ROWS = 17;
  localparam int PRODUCT_LEVELS = 4;
  localparam int PRODUCT_WORDS = csa_words(PRODUCT_ROWS, PRODUCT_LEVELS);
  localparam int ROUND_ROWS = PRODUCT_WORDS + 1;
  localparam int ROUND_LEVELS = 3;

  // Track the drain on the free-running clock
  logic last_transfer;
  logic empty_start;

  assign last_transfer = feat_valid & feat_ready & feat_last;
  assign empty_start = start & ~busy & (row_count == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= empty_start | last_transfer;
      if (start && !busy && row_count != 9'd0) begin
        busy <= 1'b1;
      end else if (last_transfer) begin
        busy <= 1'b0;
      end
    end
  end

  // Gate the clock of everything else
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Issue one row read every 8 cycles
  // A row is read only when one of the three result slots is sure to be free
  // for it, so the arithmetic never stalls and back-pressure only holds off
  // the next read.
  localparam int STAGES = 7;

  logic [8:0] rows_total;
  logic [8:0] read_row;
  logic [2:0] read_wait;
  logic [1:0] rows_open;
  logic [2:0] slot_full;
  logic       read_issue;
  logic       slot_done;
  logic [1:0] write_slot;
  logic [1:0] out_slot;
  logic [8:0] out_row;
  (* keep *) logic out_load;

  assign read_issue = busy & (read_row != rows_total) & (read_wait == 3'd0) & (rows_open != 2'd3);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rows_total <= 9'd0;
      read_row <= 9'd0;
      read_wait <= 3'd0;
      drain_rd_en <= 1'b0;
      drain_rd_addr <= 8'd0;
    end else if (start && !busy) begin
      rows_total <= row_count;
      read_row <= 9'd0;
      read_wait <= 3'd0;
      drain_rd_en <= 1'b0;
    end else begin
      drain_rd_en <= read_issue;
      if (read_issue) begin
        read_row <= read_row + 9'd1;
        read_wait <= 3'd7;
        drain_rd_addr <= read_row[7:0];
      end else if (read_wait != 3'd0) begin
        read_wait <= read_wait - 3'd1;
      end
    end
  end

  // Count rows between read and output
  always_ff @(posedge gated_clk) begin
    if (rst || (start && !busy)) begin
      rows_open <= 2'd0;
    end else if (read_issue && !out_load) begin
      rows_open <= rows_open + 2'd1;
    end else if (out_load && !read_issue) begin
      rows_open <= rows_open - 2'd1;
    end
  end

  // Fill and empty the result slots in turn
  always_ff @(posedge gated_clk) begin
    if (rst || (start && !busy)) begin
      slot_full <= 3'b000;
      write_slot <= 2'd0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (slot_done && write_slot == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (out_load && out_slot == 2'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (slot_done) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  // Feed channel pairs from the row buffer
  logic       buffer_load;
  logic       feed_valid;
  logic [2:0] feed_pair;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buffer_load <= 1'b0;
      feed_valid <= 1'b0;
      feed_pair <= 3'd0;
    end else begin
      buffer_load <= drain_rd_en;
      if (buffer_load) begin
        feed_valid <= 1'b1;
        feed_pair <= 3'd0;
      end else if (feed_valid) begin
        feed_valid <= feed_pair != 3'd7;
        feed_pair <= feed_pair + 3'd1;
      end
    end
  end

  // Carry pair tags down the arithmetic stages
  // Stage 0 selects the parameters, then come the bias add, the product tree,
  // the rounding tree, the low and high halves of the final add, and the
  // shift with its range check.
  logic [STAGES-1:0] stage_valid;
  logic [2:0]        stage_pair [STAGES];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], feed_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_pair[0] <= feed_pair;
    for (int k = 1; k < STAGES; k++) begin
      stage_pair[k] <= stage_pair[k - 1];
    end
  end

  assign slot_done = stage_valid[STAGES-1] & (stage_pair[STAGES-1] == 3'd7);

  // Limit the shift
  // Every product is below 2^48 in magnitude, so shifts above 49 give the
  // same zero result as 49 and the datapath stays 50 bits wide.
  logic [5:0] shift_limited;

  assign shift_limited = (shift > 6'd49) ? 6'd49 : shift;

  // Decode the rounding constants
  // Half an output step is added, one less for a negative value, so that
  // the arithmetic shift rounds half away from zero. Both constants follow
  // the static shift setting and are registered once for both lanes.
  logic [49:0] round_half;
  logic [49:0] round_below;

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 50; b++) begin
      round_half[b] <= b + 1 == int'(shift_limited);
      round_below[b] <= b + 1 < int'(shift_limited);
    end
  end

  // Mark the bits that must match the sign for an INT8 result
  // Checking them before the shift keeps the range check off the shifter.
  logic [49:0] range_mask;

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 50; b++) begin
      range_mask[b] <= b >= int'(shift_limited) + 7;
    end
  end

  // Process the even and odd channels
  logic [63:0] slot_bytes [3][2];

  for (genvar lane = 0; lane < 2; lane++) begin : u_lane
    logic [31:0] row_buffer [8];

    // Load or shift the row buffer
    for (genvar j = 0; j < 7; j++) begin : buffer_word
      always_ff @(posedge gated_clk) begin
        row_buffer[j] <= buffer_load ? drain_rd_data[32 * (2 * j + lane) +: 32] : row_buffer[j + 1];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (buffer_load) begin
        row_buffer[7] <= drain_rd_data[32 * (14 + lane) +: 32];
      end
    end

    // Select the channel's parameters
    logic [31:0] select_sum;
    logic [31:0] select_bias;
    logic [15:0] select_scale;

    always_ff @(posedge gated_clk) begin
      select_sum <= row_buffer[0];
      select_bias <= bias[64 * feed_pair + 32 * lane +: 32];
      select_scale <= scale[32 * feed_pair + 16 * lane +: 16];
    end

    // Add the bias
    logic [32:0] biased;
    logic [15:0] biased_scale;

    always_ff @(posedge gated_clk) begin
      biased <= {select_sum[31], select_sum} + {select_bias[31], select_bias};
      biased_scale <= select_scale;
    end

    // Form the scaled partial products
    // Each row is a signed multiple of the biased value, and inverting its
    // sign bit makes it unsigned. The constant row 2^49 + 2^48 + 2^32 takes
    // back the 2^32 x (2^16 - 1) that the inversion adds, modulo 2^50.
    logic [49:0] product_rows [PRODUCT_LEVELS + 1][PRODUCT_ROWS];

    for (genvar j = 0; j < 16; j++) begin : scale_row
      logic [32:0] multiple;

      assign multiple[31:0] = biased[31:0] & {32{biased_scale[j]}};
      assign multiple[32] = ~(biased[32] & biased_scale[j]);
      assign product_rows[0][j] = {17'd0, multiple} << j;
    end

    assign product_rows[0][16] = (50'd1 << 49) | (50'd1 << 48) | (50'd1 << 32);

    for (genvar l = 0; l < PRODUCT_LEVELS; l++) begin : product_level
      localparam int IN_WORDS = csa_words(PRODUCT_ROWS, l);
      localparam int GROUPS = IN_WORDS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [49:0] a;
        logic [49:0] b;
        logic [49:0] c;
        logic [48:0] major;

        assign a = product_rows[l][3 * g];
        assign b = product_rows[l][3 * g + 1];
        assign c = product_rows[l][3 * g + 2];
        assign major = (a[48:0] & b[48:0]) | (a[48:0] & c[48:0]) | (b[48:0] & c[48:0]);
        assign product_rows[l + 1][2 * g] = a ^ b ^ c;
        assign product_rows[l + 1][2 * g + 1] = {major, 1'b0};
      end

      for (genvar j = 3 * GROUPS; j < IN_WORDS; j++) begin : pass
        assign product_rows[l + 1][j - GROUPS] = product_rows[l][j];
      end
    end

    // Register the partial product words
    logic [49:0] product_words [PRODUCT_WORDS];
    logic        product_negative;

    always_ff @(posedge gated_clk) begin
      for (int j = 0; j < PRODUCT_WORDS; j++) begin
        product_words[j] <= product_rows[PRODUCT_LEVELS][j];
      end
      product_negative <= biased[32];
    end

    // Add the rounding constant
    // The sign of the biased value stands for the sign of the product
    // because the scale is unsigned, and a zero product rounds to zero
    // either way.
    logic [49:0] round_rows [ROUND_LEVELS + 1][ROUND_ROWS];

    for (genvar j = 0; j < PRODUCT_WORDS; j++) begin : round_word
      assign round_rows[0][j] = product_words[j];
    end

    assign round_rows[0][PRODUCT_WORDS] = product_negative ? round_below : round_half;

    for (genvar l = 0; l < ROUND_LEVELS; l++) begin : round_level
      localparam int IN_WORDS = csa_words(ROUND_ROWS, l);
      localparam int GROUPS = IN_WORDS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [49:0] a;
        logic [49:0] b;
        logic [49:0] c;
        logic [48:0] major;

        assign a = round_rows[l][3 * g];
        assign b = round_rows[l][3 * g + 1];
        assign c = round_rows[l][3 * g + 2];
        assign major = (a[48:0] & b[48:0]) | (a[48:0] & c[48:0]) | (b[48:0] & c[48:0]);
        assign round_rows[l + 1][2 * g] = a ^ b ^ c;
        assign round_rows[l + 1][2 * g + 1] = {major, 1'b0};
      end

      for (genvar j = 3 * GROUPS; j < IN_WORDS; j++) begin : pass
        assign round_rows[l + 1][j - GROUPS] = round_rows[l][j];
      end
    end

    logic [49:0] round_sum;
    logic [49:0] round_carry;

    always_ff @(posedge gated_clk) begin
      round_sum <= round_rows[ROUND_LEVELS][0];
      round_carry <= round_rows[ROUND_LEVELS][1];
    end

    // Add the low half
    logic [24:0] low_total;
    logic        low_carry;
    logic [24:0] high_sum;
    logic [24:0] high_carry;

    always_ff @(posedge gated_clk) begin
      {low_carry, low_total} <= {1'b0, round_sum[24:0]} + {1'b0, round_carry[24:0]};
      high_sum <= round_sum[49:25];
      high_carry <= round_carry[49:25];
    end

    // Add the high half with the low carry
    logic [49:0] rounded;

    always_ff @(posedge gated_clk) begin
      rounded <= {high_sum + high_carry + {24'd0, low_carry}, low_total};
    end

    // Shift and check the range
    logic [7:0]  shifted;
    logic [7:0]  shifted_byte;
    logic        shifted_negative;
    logic        shifted_fits;

    assign shifted = 8'($signed(rounded) >>> shift_limited);

    always_ff @(posedge gated_clk) begin
      shifted_byte <= shifted;
      shifted_negative <= rounded[49];
      shifted_fits <= ((rounded ^ {50{rounded[49]}}) & range_mask) == 50'd0;
    end

    // Clip at zero and saturate
    logic [7:0] result;

    always_comb begin
      if (relu && shifted_negative) begin
        result = 8'h00;
      end else if (shifted_fits) begin
        result = shifted_byte;
      end else if (shifted_negative) begin
        result = 8'h80;
      end else begin
        result = 8'h7f;
      end
    end

    // Collect the bytes of a row in its slot
    for (genvar s = 0; s < 3; s++) begin : collect
      always_ff @(posedge gated_clk) begin
        if (stage_valid[STAGES-1] && write_slot == 2'(s)) begin
          slot_bytes[s][lane] <= {result, slot_bytes[s][lane][63:8]};
        end
      end
    end
  end

  // Load the feature output register
  // feat_ready reaches the load enable directly, which is the one input that
  // may feed logic before a flop.
  logic [127:0] out_channels;

  for (genvar c = 0; c < 16; c++) begin : out_byte
    assign out_channels[8 * c +: 8] = slot_bytes[out_slot][c % 2][8 * (c / 2) +: 8];
  end

  // Keep out_load as its own net, so that synthesis leaves feat_ready two gates from
  // the load enables instead of folding it into the slot logic.
  logic out_pending;

  assign out_pending = slot_full[out_slot];
  assign out_load = out_pending & (~feat_valid | feat_ready);

  // Compute the next row number and its last flag ahead of the load enable
  (* keep *) logic [8:0] out_row_next;
  (* keep *) logic       out_row_last;

  assign out_row_next = out_row + 9'd1;
  assign out_row_last = out_row == rows_total - 9'd1;

  always_ff @(posedge gated_clk) begin
    if (rst || (start && !busy)) begin
      feat_valid <= 1'b0;
      out_slot <= 2'd0;
      out_row <= 9'd0;
    end else if (out_load) begin
      feat_valid <= 1'b1;
      out_slot <= (out_slot == 2'd2) ? 2'd0 : out_slot + 2'd1;
      out_row <= out_row_next;
    end else if (feat_ready) begin
      feat_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      feat_last <= 1'b0;
    end else if (out_load) begin
      feat_last <= out_row_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_load) begin
      feat_data <= {out_channels, out_row[7:0]};
    end
  end

endmodule
