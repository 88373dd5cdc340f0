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
  // A row is read only when its result slot is free, so the arithmetic never
  // stalls and back-pressure only holds off the next read.
  logic [8:0] rows_total;
  logic [8:0] read_row;
  logic [2:0] read_wait;
  logic [1:0] slot_busy;
  logic [1:0] slot_full;
  logic       read_issue;
  logic       slot_done;
  logic       write_slot;
  logic       out_slot;
  logic [8:0] out_row;
  (* keep *) logic out_load;

  assign read_issue = busy & (read_row != rows_total) & (read_wait == 3'd0) & ~slot_busy[read_row[0]];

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

  // Reserve a result slot per row
  always_ff @(posedge gated_clk) begin
    if (rst || (start && !busy)) begin
      slot_busy <= 2'b00;
      slot_full <= 2'b00;
      write_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (read_issue && read_row[0] == s[0]) begin
          slot_busy[s] <= 1'b1;
        end else if (out_load && out_slot == s[0]) begin
          slot_busy[s] <= 1'b0;
        end
        if (slot_done && write_slot == s[0]) begin
          slot_full[s] <= 1'b1;
        end else if (out_load && out_slot == s[0]) begin
          slot_full[s] <= 1'b0;
        end
      end
      if (slot_done) begin
        write_slot <= ~write_slot;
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
  logic       bias_valid;
  logic       product_valid;
  logic       round_valid;
  logic       shift_valid;
  logic [2:0] bias_pair;
  logic [2:0] product_pair;
  logic [2:0] round_pair;
  logic [2:0] shift_pair;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bias_valid <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
      shift_valid <= 1'b0;
    end else begin
      bias_valid <= feed_valid;
      product_valid <= bias_valid;
      round_valid <= product_valid;
      shift_valid <= round_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    bias_pair <= feed_pair;
    product_pair <= bias_pair;
    round_pair <= product_pair;
    shift_pair <= round_pair;
  end

  assign slot_done = shift_valid & (shift_pair == 3'd7);

  // Limit the shift
  // Every product is below 2^48 in magnitude, so shifts above 49 give the
  // same zero result as 49 and the datapath stays 50 bits wide.
  logic [5:0] shift_limited;

  assign shift_limited = (shift > 6'd49) ? 6'd49 : shift;

  // Process the even and odd channels
  logic [63:0] slot_bytes [2][2];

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

    // Add the bias
    logic [31:0] bias_select;
    logic [15:0] scale_select;
    logic [32:0] biased;
    logic [15:0] biased_scale;

    assign bias_select = bias[64 * feed_pair + 32 * lane +: 32];
    assign scale_select = scale[32 * feed_pair + 16 * lane +: 16];

    always_ff @(posedge gated_clk) begin
      biased <= {row_buffer[0][31], row_buffer[0]} + {bias_select[31], bias_select};
      biased_scale <= scale_select;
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
    // Half an output step is added, one less for a negative value, so that
    // the arithmetic shift rounds half away from zero. The sign of the
    // biased value stands for the sign of the product because the scale is
    // unsigned, and a zero product rounds to zero either way.
    logic [49:0] round_rows [ROUND_LEVELS + 1][ROUND_ROWS];

    for (genvar j = 0; j < PRODUCT_WORDS; j++) begin : round_word
      assign round_rows[0][j] = product_words[j];
    end

    for (genvar b = 0; b < 50; b++) begin : round_bit
      assign round_rows[0][PRODUCT_WORDS][b] = product_negative ? (b + 1 < shift_limited) : (b + 1 == shift_limited);
    end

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

    // Resolve the rounded product
    logic [49:0] rounded;

    always_ff @(posedge gated_clk) begin
      rounded <= round_sum + round_carry;
    end

    // Shift, clip at zero and saturate
    logic [49:0] shifted;
    logic        negative;
    logic        fits;
    logic [7:0]  result;

    assign shifted = $signed(rounded) >>> shift_limited;
    assign negative = shifted[49];
    assign fits = shifted[49:7] == {43{shifted[49]}};

    always_comb begin
      if (relu && negative) begin
        result = 8'h00;
      end else if (fits) begin
        result = shifted[7:0];
      end else if (negative) begin
        result = 8'h80;
      end else begin
        result = 8'h7f;
      end
    end

    // Collect the bytes of a row in its slot
    for (genvar s = 0; s < 2; s++) begin : collect
      always_ff @(posedge gated_clk) begin
        if (shift_valid && write_slot == s[0]) begin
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
      out_slot <= 1'b0;
      out_row <= 9'd0;
    end else if (out_load) begin
      feat_valid <= 1'b1;
      out_slot <= ~out_slot;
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
