// Signed 8x8 multiply lane

module mac_lane (
  input  logic        clk,
  input  logic [7:0]  feature,
  input  logic [7:0]  weight,
  output logic [15:0] product
);

  // Form Baugh-Wooley partial products
  // Bits that pair one sign bit with one magnitude bit are inverted, and the
  // constant 2^8 + 2^15 completes the two's complement correction.
  logic [7:0] partial [8];

  for (genvar row = 0; row < 8; row++) begin : ppg_row
    for (genvar col = 0; col < 8; col++) begin : ppg_col
      if ((row == 7) != (col == 7)) begin : nand_bit
        assign partial[row][col] = ~(feature[col] & weight[row]);
      end else begin : and_bit
        assign partial[row][col] = feature[col] & weight[row];
      end
    end
  end

  // Reduce four 4x4 sub-arrays
  // Sub-array q takes feature half q[0] and weight half q[1], so sub[0] is the
  // low product, sub[1] and sub[2] the cross products and sub[3] the high one.
  logic [7:0] sub_sum   [4];
  logic [7:0] sub_carry [4];

  for (genvar q = 0; q < 4; q++) begin : sub
    logic [7:0] rows [4];
    logic [7:0] first_sum;
    logic [7:0] first_carry;
    logic [6:0] first_major;
    logic [6:0] second_major;

    for (genvar r = 0; r < 4; r++) begin : shift_row
      assign rows[r] = {4'b0000, partial[4 * (q / 2) + r][4 * (q % 2) +: 4]} << r;
    end

    assign first_sum = rows[0] ^ rows[1] ^ rows[2];
    assign first_major = (rows[0][6:0] & rows[1][6:0]) | (rows[0][6:0] & rows[2][6:0]) | (rows[1][6:0] & rows[2][6:0]);
    assign first_carry = {first_major, 1'b0};

    assign sub_sum[q] = first_sum ^ first_carry ^ rows[3];
    assign second_major = (first_sum[6:0] & first_carry[6:0]) | (first_sum[6:0] & rows[3][6:0]) | (first_carry[6:0] & rows[3][6:0]);
    assign sub_carry[q] = {second_major, 1'b0};
  end

  // Align sub-products in 16-bit words
  // Bit 0 of the high carry word is always zero, so it carries the 2^8 constant.
  logic [15:0] outer_sum;
  logic [15:0] outer_carry;
  logic [15:0] cross_sum [2];
  logic [15:0] cross_carry [2];

  assign outer_sum = {sub_sum[3], sub_sum[0]};
  assign outer_carry = {sub_carry[3][7:1], 1'b1, sub_carry[0]};

  for (genvar c = 0; c < 2; c++) begin : cross_align
    assign cross_sum[c] = {4'b0000, sub_sum[c + 1], 4'b0000};
    assign cross_carry[c] = {4'b0000, sub_carry[c + 1], 4'b0000};
  end

  // Combine the cross products
  logic [15:0] cross_first_sum;
  logic [14:0] cross_first_major;
  logic [15:0] cross_first_carry;

  assign cross_first_sum = cross_sum[0] ^ cross_carry[0] ^ cross_sum[1];
  assign cross_first_major = (cross_sum[0][14:0] & cross_carry[0][14:0]) | (cross_sum[0][14:0] & cross_sum[1][14:0]) | (cross_carry[0][14:0] & cross_sum[1][14:0]);
  assign cross_first_carry = {cross_first_major, 1'b0};

  // Fold in the low and high products
  logic [15:0] outer_first_sum;
  logic [14:0] outer_first_major;
  logic [15:0] outer_first_carry;

  assign outer_first_sum = cross_carry[1] ^ outer_sum ^ outer_carry;
  assign outer_first_major = (cross_carry[1][14:0] & outer_sum[14:0]) | (cross_carry[1][14:0] & outer_carry[14:0]) | (outer_sum[14:0] & outer_carry[14:0]);
  assign outer_first_carry = {outer_first_major, 1'b0};

  // Merge the four remaining words to two
  logic [15:0] merge_sum;
  logic [14:0] merge_major;
  logic [15:0] merge_carry;
  logic [15:0] final_sum;
  logic [14:0] final_major;
  logic [15:0] final_carry;

  assign merge_sum = cross_first_sum ^ cross_first_carry ^ outer_first_sum;
  assign merge_major = (cross_first_sum[14:0] & cross_first_carry[14:0]) | (cross_first_sum[14:0] & outer_first_sum[14:0]) | (cross_first_carry[14:0] & outer_first_sum[14:0]);
  assign merge_carry = {merge_major, 1'b0};

  assign final_sum = merge_sum ^ merge_carry ^ outer_first_carry;
  assign final_major = (merge_sum[14:0] & merge_carry[14:0]) | (merge_sum[14:0] & outer_first_carry[14:0]) | (merge_carry[14:0] & outer_first_carry[14:0]);
  assign final_carry = {final_major, 1'b0};

  // Register the carry-save pair
  logic [15:0] saved_sum;
  logic [15:0] saved_carry;

  always_ff @(posedge clk) begin
    saved_sum <= final_sum;
    saved_carry <= final_carry;
  end

  // Add each byte with carry-in 0
  // Both bytes use the same Kogge-Stone carry network, so the high byte is
  // ready by the time the low byte's carry-out is known.
  logic [7:0] byte_plain [2];
  logic       low_carry;

  for (genvar h = 0; h < 2; h++) begin : byte_adder
    logic [7:0] generate_level [4];
    logic [7:0] propagate_level [4];
    logic [7:0] half_sum;

    assign half_sum = saved_sum[8 * h +: 8] ^ saved_carry[8 * h +: 8];
    assign generate_level[0] = saved_sum[8 * h +: 8] & saved_carry[8 * h +: 8];
    assign propagate_level[0] = half_sum;

    for (genvar l = 0; l < 3; l++) begin : prefix
      for (genvar b = 0; b < 8; b++) begin : node
        if (b >= (1 << l)) begin : merge
          assign generate_level[l + 1][b] = generate_level[l][b] | (propagate_level[l][b] & generate_level[l][b - (1 << l)]);
          assign propagate_level[l + 1][b] = propagate_level[l][b] & propagate_level[l][b - (1 << l)];
        end else begin : pass
          assign generate_level[l + 1][b] = generate_level[l][b];
          assign propagate_level[l + 1][b] = propagate_level[l][b];
        end
      end
    end

    assign byte_plain[h] = half_sum ^ {generate_level[3][6:0], 1'b0};

    if (h == 0) begin : carry_out
      assign low_carry = generate_level[3][7];
    end
  end

  // Precompute carry-in 1 by binary to excess-1 conversion
  logic [7:0] high_ones;
  logic [7:0] high_excess;

  assign high_ones[0] = 1'b1;

  for (genvar b = 1; b < 8; b++) begin : excess_chain
    assign high_ones[b] = &byte_plain[1][b - 1:0];
  end

  assign high_excess = byte_plain[1] ^ high_ones;

  // Select the high byte by the low carry
  // The top bit is inverted for the 2^15 constant.
  logic [7:0] high_bits;

  assign high_bits = low_carry ? high_excess : byte_plain[1];

  // Register the product
  always_ff @(posedge clk) begin
    product <= {~high_bits[7], high_bits[6:0], byte_plain[0]};
  end

endmodule
