// Gather-MAC array

module mac_array #(
  parameter int LANES = 32
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       pair_valid,
  output logic                       pair_ready,
  input  logic [127:0]               pair_feature,
  input  logic [7:0]                 pair_index,
  input  logic [4:0]                 pair_offset,
  input  logic                       pair_first,
  input  logic                       pair_last,

  output logic                       wgt_rd_en,
  output logic [7:0]                 wgt_rd_addr,
  input  logic [127:0]               wgt_rd_even,
  input  logic [127:0]               wgt_rd_odd,

  output logic                       dot_valid,
  output logic [3:0]                 dot_slot,
  output logic [7:0]                 dot_index,
  output logic                       dot_last,
  output logic [LANES / 16 * 20-1:0] dot_sum,
  output logic                       ahead_start,
  output logic [7:0]                 ahead_index,
  output logic                       ahead_first,
  output logic                       in_flight,
  output logic                       busy
);

  localparam int CHANNELS = LANES / 16;
  localparam int SLOTS = 16 / CHANNELS;
  localparam int TREE_LEVELS = 6;

  // Count words left after each carry-save level of the 16-input tree
  function automatic int tree_words(int level);
    int words;
    words = 16;
    for (int l = 0; l < level; l++) begin
      words = 2 * (words / 3) + words % 3;
    end
    return words;
  endfunction

  // Gate the datapath clock
  logic gated_clk;
  logic take_pair;
  logic datapath_enable;

  assign take_pair = pair_valid & pair_ready;
  assign datapath_enable = in_flight | take_pair | rst;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Issue one weight slot per cycle
  // The next pair is taken in the cycle of the last slot, so pairs follow
  // each other without a gap.
  logic       issue_valid;
  logic [3:0] issue_slot;
  logic [4:0] issue_offset;
  logic [7:0] issue_index;
  logic       issue_first;
  logic       issue_last;
  logic       issue_final_slot;

  assign issue_final_slot = issue_slot == 4'(SLOTS - 1);
  assign pair_ready = ~issue_valid | issue_final_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_slot <= 4'd0;
      issue_offset <= 5'd0;
    end else if (take_pair) begin
      issue_valid <= 1'b1;
      issue_slot <= 4'd0;
      issue_offset <= pair_offset;
    end else if (issue_valid) begin
      issue_valid <= ~issue_final_slot;
      issue_slot <= issue_slot + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pair) begin
      issue_index <= pair_index;
      issue_first <= pair_first;
      issue_last <= pair_last;
    end
  end

  // Address both weight SRAMs from the issue flops
  // With 16 lanes each word is read twice, once for each channel of the pair.
  assign wgt_rd_en = issue_valid;

  if (CHANNELS == 2) begin : address_two
    assign wgt_rd_addr = {issue_offset, issue_slot[2:0]};
  end else begin : address_one
    assign wgt_rd_addr = {issue_offset, issue_slot[3:1]};
  end

  // Carry slot tags down the pipeline
  logic       fetch_valid;
  logic [3:0] fetch_slot;
  logic [7:0] fetch_index;
  logic       fetch_first;
  logic       fetch_last;
  logic       multiply_valid;
  logic [3:0] multiply_slot;
  logic [7:0] multiply_index;
  logic       multiply_first;
  logic       multiply_last;
  logic       resolve_valid;
  logic [3:0] resolve_slot;
  logic [7:0] resolve_index;
  logic       resolve_first;
  logic       resolve_last;
  logic       tree_valid;
  logic [3:0] tree_slot;
  logic [7:0] tree_index;
  logic       tree_first;
  logic       tree_last;
  logic       final_valid;
  logic [3:0] final_slot;
  logic [7:0] final_index;
  logic       final_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      multiply_valid <= 1'b0;
      resolve_valid <= 1'b0;
      tree_valid <= 1'b0;
      final_valid <= 1'b0;
      dot_valid <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      multiply_valid <= fetch_valid;
      resolve_valid <= multiply_valid;
      tree_valid <= resolve_valid;
      final_valid <= tree_valid;
      dot_valid <= final_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= issue_slot;
    fetch_index <= issue_index;
    fetch_first <= issue_first;
    fetch_last <= issue_last;
    multiply_slot <= fetch_slot;
    multiply_index <= fetch_index;
    multiply_first <= fetch_first;
    multiply_last <= fetch_last;
    resolve_slot <= multiply_slot;
    resolve_index <= multiply_index;
    resolve_first <= multiply_first;
    resolve_last <= multiply_last;
    tree_slot <= resolve_slot;
    tree_index <= resolve_index;
    tree_first <= resolve_first;
    tree_last <= resolve_last;
    final_slot <= tree_slot;
    final_index <= tree_index;
    final_last <= tree_last;
    dot_slot <= final_slot;
    dot_index <= final_index;
    dot_last <= final_last;
  end

  // Announce a pair start two cycles before its accumulate slot 0
  assign ahead_start = tree_valid & (tree_slot == 4'd0);
  assign ahead_index = tree_index;
  assign ahead_first = tree_first;

  assign in_flight = issue_valid | fetch_valid | multiply_valid | resolve_valid | tree_valid | final_valid;
  assign busy = in_flight | dot_valid;

  // Hold the pair feature
  // The operand copy is taken with slot 0, while the issue copy may already
  // hold the next pair for the last slots in flight.
  logic [127:0] issue_feature;
  logic [127:0] operand_feature;
  logic [127:0] operand_even;
  logic [127:0] operand_odd;

  always_ff @(posedge gated_clk) begin
    if (take_pair) begin
      issue_feature <= pair_feature;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid && fetch_slot == 4'd0) begin
      operand_feature <= issue_feature;
    end
  end

  // Register the weight SRAM outputs
  always_ff @(posedge gated_clk) begin
    operand_even <= wgt_rd_even;
    operand_odd <= wgt_rd_odd;
  end

  // Multiply in every lane
  logic [15:0] product [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    logic [7:0] lane_weight;

    if (CHANNELS == 2) begin : weight_fixed
      if (lane < 16) begin : even_weight
        assign lane_weight = operand_even[8 * lane +: 8];
      end else begin : odd_weight
        assign lane_weight = operand_odd[8 * (lane - 16) +: 8];
      end
    end else begin : weight_alternate
      assign lane_weight = multiply_slot[0] ? operand_odd[8 * lane +: 8] : operand_even[8 * lane +: 8];
    end

    mac_lane u_mac_lane (
      .clk     (gated_clk),
      .feature (operand_feature[8 * (lane % 16) +: 8]),
      .weight  (lane_weight),
      .product (product[lane])
    );
  end

  // Sum 16 products per channel
  // Inverting each product's sign bit makes every word unsigned, and the
  // 16 x 2^15 offset that this adds is removed by inverting bit 19 of the sum.
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : u_tree
    logic [19:0] words [TREE_LEVELS + 1][16];
    logic [19:0] tree_sum;
    logic [19:0] tree_carry;
    logic [19:0] total;

    for (genvar j = 0; j < 16; j++) begin : unsigned_word
      assign words[0][j] = {4'b0000, ~product[16 * ch + j][15], product[16 * ch + j][14:0]};
    end

    for (genvar l = 0; l < TREE_LEVELS; l++) begin : level
      localparam int IN_WORDS = tree_words(l);
      localparam int GROUPS = IN_WORDS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : group
        logic [19:0] a;
        logic [19:0] b;
        logic [19:0] c;
        logic [18:0] major;

        assign a = words[l][3 * g];
        assign b = words[l][3 * g + 1];
        assign c = words[l][3 * g + 2];
        assign major = (a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]);
        assign words[l + 1][2 * g] = a ^ b ^ c;
        assign words[l + 1][2 * g + 1] = {major, 1'b0};
      end

      for (genvar j = 3 * GROUPS; j < IN_WORDS; j++) begin : pass
        assign words[l + 1][j - GROUPS] = words[l][j];
      end
    end

    // Register the carry-save sum
    always_ff @(posedge gated_clk) begin
      tree_sum <= words[TREE_LEVELS][0];
      tree_carry <= words[TREE_LEVELS][1];
    end

    // Add the two words
    assign total = tree_sum + tree_carry;

    always_ff @(posedge gated_clk) begin
      dot_sum[20 * ch +: 20] <= {~total[19], total[18:0]};
    end
  end

endmodule
