// Parent generator

module parent_gen (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [31:0]  out_coord,
  output logic [4:0]   out_offset,
  output logic [127:0] out_feature,
  output logic         out_last,
  output logic         busy
);

  logic         voxel_valid;
  logic [11:0]  voxel_x;
  logic [11:0]  voxel_y;
  logic [7:0]   voxel_z;
  logic [127:0] voxel_feature;
  logic         voxel_last;
  logic         step_x;
  logic         step_y;
  logic         step_z;
  logic         two_x;
  logic         two_y;
  logic         two_z;
  logic         upper_x;
  logic         upper_y;
  logic         upper_z;
  logic         final_x;
  logic         final_y;
  logic         final_z;
  logic         final_parent;
  logic         advance;
  logic [10:0]  parent_x;
  logic [10:0]  parent_y;
  logic [6:0]   parent_z;
  logic [1:0]   kernel_x;
  logic [1:0]   kernel_y;
  logic [1:0]   kernel_z;

  // An odd coordinate feeds two parents unless the upper one falls off the grid
  assign two_x = voxel_x[0] & ~(&voxel_x);
  assign two_y = voxel_y[0] & ~(&voxel_y);
  assign two_z = voxel_z[0] & ~(&voxel_z);

  // Select each axis parent and kernel tap
  assign upper_x = two_x & ~step_x;
  assign upper_y = two_y & ~step_y;
  assign upper_z = two_z & ~step_z;
  assign parent_x = upper_x ? voxel_x[11:1] + 11'd1 : voxel_x[11:1];
  assign parent_y = upper_y ? voxel_y[11:1] + 11'd1 : voxel_y[11:1];
  assign parent_z = upper_z ? voxel_z[7:1] + 7'd1 : voxel_z[7:1];
  assign kernel_x = upper_x ? 2'd0 : {voxel_x[0], ~voxel_x[0]};
  assign kernel_y = upper_y ? 2'd0 : {voxel_y[0], ~voxel_y[0]};
  assign kernel_z = upper_z ? 2'd0 : {voxel_z[0], ~voxel_z[0]};

  assign out_valid = voxel_valid;
  assign out_coord = {1'b0, parent_z, 1'b0, parent_y, 1'b0, parent_x};
  assign out_offset = {3'b000, kernel_x} + {3'b000, kernel_y} * 5'd3 + {3'b000, kernel_z} * 5'd9;
  assign out_feature = voxel_feature;

  // Walk x fastest and z slowest so that offsets rise
  assign final_x = ~two_x | step_x;
  assign final_y = ~two_y | step_y;
  assign final_z = ~two_z | step_z;
  assign final_parent = final_x & final_y & final_z;
  assign out_last = voxel_last & final_parent;
  assign advance = voxel_valid & out_ready;
  assign in_ready = ~voxel_valid | (out_ready & final_parent);
  assign busy = voxel_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      voxel_valid <= 1'b0;
      step_x <= 1'b0;
      step_y <= 1'b0;
      step_z <= 1'b0;
    end else if (in_ready) begin
      voxel_valid <= in_valid;
      step_x <= 1'b0;
      step_y <= 1'b0;
      step_z <= 1'b0;
    end else if (advance) begin
      if (~final_x) begin
        step_x <= 1'b1;
      end else if (~final_y) begin
        step_x <= 1'b0;
        step_y <= 1'b1;
      end else begin
        step_x <= 1'b0;
        step_y <= 1'b0;
        step_z <= 1'b1;
      end
    end
  end

  // Load the next voxel
  always_ff @(posedge clk) begin
    if (in_valid & in_ready) begin
      voxel_x <= in_data[11:0];
      voxel_y <= in_data[23:12];
      voxel_z <= in_data[31:24];
      voxel_feature <= in_data[159:32];
      voxel_last <= in_last;
    end
  end

endmodule
