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

  logic [142:0] entry [0:3];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic         push;
  logic         pop;

  assign in_ready = count != 3'd4;
  assign out_valid = count != 3'd0;
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // Store pairs
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {in_feature, in_index, in_offset, in_first, in_last};
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign out_feature = entry[read_pointer][142:15];
  assign out_index = entry[read_pointer][14:7];
  assign out_offset = entry[read_pointer][6:2];
  assign out_first = entry[read_pointer][1];
  assign out_last = entry[read_pointer][0];

endmodule
