// Partial-sum accumulator

module accumulator #(
  parameter int LANES = 32
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       dot_valid,
  input  logic [3:0]                 dot_slot,
  input  logic [7:0]                 dot_index,
  input  logic                       dot_last,
  input  logic [LANES / 16 * 20-1:0] dot_sum,
  input  logic                       ahead_start,
  input  logic [7:0]                 ahead_index,
  input  logic                       ahead_first,
  input  logic                       in_flight,

  input  logic                       drain_rd_en,
  input  logic [7:0]                 drain_rd_addr,
  output logic [511:0]               drain_rd_data,

  output logic                       idle,
  output logic                       pair_start,
  output logic                       tile_end
);

  localparam int CHANNELS = LANES / 16;
  localparam int SLOTS = 16 / CHANNELS;

  // Add a dot product to a 32-bit sum
  // Only the low 20 bits carry. The high 12 bits are the sum's own, one more
  // or one less, selected by the low carry and the dot product's sign. The
  // incremented copy comes from binary to excess-1 conversion and the
  // decremented one from its mirror, both while the low carry settles.
  function automatic logic [31:0] accumulate(input logic [31:0] sum, input logic [19:0] dot);
    logic [20:0] low;
    logic [11:0] high;
    logic [11:0] high_up;
    logic [11:0] high_down;
    logic [11:0] all_ones;
    logic [11:0] all_zeros;

    low = {1'b0, sum[19:0]} + {1'b0, dot};
    high = sum[31:20];
    all_ones[0] = 1'b1;
    all_zeros[0] = 1'b1;
    for (int b = 1; b < 12; b++) begin
      all_ones[b] = all_ones[b - 1] & high[b - 1];
      all_zeros[b] = all_zeros[b - 1] & ~high[b - 1];
    end
    high_up = high ^ all_ones;
    high_down = high ^ all_zeros;

    case ({dot[19], low[20]})
      2'b01: accumulate = {high_up, low[19:0]};
      2'b10: accumulate = {high_down, low[19:0]};
      default: accumulate = {high, low[19:0]};
    endcase
  endfunction

  // Decode the accumulate slot
  logic slot_start;
  logic slot_final;

  assign slot_start = dot_valid & (dot_slot == 4'd0);
  assign slot_final = dot_valid & (dot_slot == 4'(SLOTS - 1));
  assign pair_start = slot_start;

  // Track the row held in the row register
  logic       row_open;
  logic [7:0] row_index;
  logic       row_last;
  logic       psum_ce;
  logic       psum_we;
  logic [7:0] psum_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= 1'b0;
    end else if (slot_start) begin
      row_open <= 1'b1;
    end else if (psum_we) begin
      row_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_index <= 8'd0;
      row_last <= 1'b0;
    end else if (slot_start) begin
      row_index <= dot_index;
      row_last <= dot_last;
    end
  end

  // Look one cycle further ahead
  logic       near_start;
  logic       near_first;
  logic       near_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      near_start <= 1'b0;
    end else begin
      near_start <= ahead_start;
    end
  end

  always_ff @(posedge clk) begin
    near_first <= ahead_first;
    near_same <= ahead_index == row_index;
  end

  // Schedule partial-sum accesses one cycle ahead
  // The next row is read in slot -1 only when its base comes from the SRAMs.
  // The finished row goes back in slot 0 of the pair that follows, or in the
  // cycle after the last slot when no slot is in flight at that point.
  logic read_next;
  logic write_next;

  assign read_next = ahead_start & ~ahead_first & (ahead_index != row_index);
  assign write_next = row_open & (near_start | (slot_final & ~in_flight));

  always_ff @(posedge clk) begin
    if (rst) begin
      psum_ce <= 1'b0;
      psum_we <= 1'b0;
    end else begin
      psum_ce <= read_next | write_next;
      psum_we <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    psum_addr <= write_next ? row_index : ahead_index;
  end

  // Prepare the base select for slot 0
  // A base of zero serves a parent's first pair, the row itself serves a
  // parent equal to the previous pair's, and the SRAM data serves the rest.
  logic take_row;
  logic take_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      take_row <= 1'b1;
      take_sram <= 1'b0;
    end else begin
      take_row <= ~near_start | (~near_first & near_same);
      take_sram <= near_start & ~near_first & ~near_same;
    end
  end

  // Instantiate the partial-sum SRAMs
  // u_psum[0..1] hold the even channels and u_psum[2..3] the odd ones, with
  // channel 8m + 2j (+1 when odd) at word j.
  logic [31:0] row [16];
  logic [31:0] sram_row [16];

  for (genvar m = 0; m < 4; m++) begin : u_psum
    logic [127:0] wdata;
    logic [127:0] rdata;
    logic [7:0]   addr;

    for (genvar j = 0; j < 4; j++) begin : word
      assign wdata[32 * j +: 32] = row[8 * (m % 2) + 2 * j + m / 2];
      assign sram_row[8 * (m % 2) + 2 * j + m / 2] = rdata[32 * j +: 32];
    end

    assign addr = drain_rd_en ? drain_rd_addr : psum_addr;

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (psum_ce | drain_rd_en),
      .we    (psum_we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );
  end

  for (genvar c = 0; c < 16; c++) begin : drain_word
    assign drain_rd_data[32 * c +: 32] = sram_row[c];
  end

  // Rotate the row through the adders
  // Each slot moves the row down by one slot's channels, so the adders
  // always see the current channels at the bottom and write the top.
  logic [31:0] row_base [16];

  for (genvar c = 0; c < 16; c++) begin : base_select
    assign row_base[c] = ({32{take_row}} & row[c]) | ({32{take_sram}} & sram_row[c]);
  end

  // Defer the slot 0 add by one cycle
  // The slot 0 channels take their base straight from the SRAM outputs, so
  // their dot products are added in slot 1 from flops, which keeps the SRAM
  // read data out of the adders.
  logic                      deferred_add;
  logic [CHANNELS * 20-1:0]  deferred_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      deferred_add <= 1'b0;
    end else begin
      deferred_add <= slot_start;
    end
  end

  always_ff @(posedge clk) begin
    deferred_sum <= dot_sum;
  end

  for (genvar c = 0; c < 16 - 2 * CHANNELS; c++) begin : shift
    always_ff @(posedge clk) begin
      if (dot_valid) begin
        row[c] <= row_base[c + CHANNELS];
      end
    end
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : add
    always_ff @(posedge clk) begin
      if (dot_valid) begin
        row[16 - 2 * CHANNELS + k] <= deferred_add ? accumulate(row[16 - CHANNELS + k], deferred_sum[20 * k +: 20]) : row_base[16 - CHANNELS + k];
        row[16 - CHANNELS + k] <= slot_start ? row_base[k] : accumulate(row[k], dot_sum[20 * k +: 20]);
      end
    end
  end

  // Close the tile after the last row is written
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_end <= 1'b0;
    end else begin
      tile_end <= psum_we & row_last;
    end
  end

  assign idle = ~row_open & ~psum_ce & ~dot_valid & ~in_flight;

endmodule
