// Pair queue

module pair_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_feature,
  input  logic [7:0]   in_index,
  input  logic [4:0]   in_offset,
  input  logic         in_first,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_feature,
  output logic [7:0]   out_index,
  output logic [4:0]   out_offset,
  output logic         out_first,
  output logic         out_last
);

  localparam int DEPTH = 6;

  logic [142:0] entry [0:DEPTH-1];
  logic [3:0]   count;
  logic         push;
  logic         pop;

  assign in_ready = count != 4'(DEPTH);
  assign out_valid = count != 4'd0;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Shift toward the head so that the outputs come straight from flops
  for (genvar i = 0; i < DEPTH; i++) begin : u_entry
    logic load_input;

    assign load_input = push & (pop ? (count == 4'(i + 1)) : (count == 4'(i)));

    always_ff @(posedge clk) begin
      if (load_input) begin
        entry[i] <= {in_feature, in_index, in_offset, in_first, in_last};
      end else if (pop) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
    end else begin
      count <= count + {3'b000, push} - {3'b000, pop};
    end
  end

  assign out_feature = entry[0][142:15];
  assign out_index = entry[0][14:7];
  assign out_offset = entry[0][6:2];
  assign out_first = entry[0][1];
  assign out_last = entry[0][0];

endmodule
