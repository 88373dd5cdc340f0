// Voxel input buffer

module vox_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [159:0] vox_data,
  input  logic         vox_last,
  input  logic         allow,
  output logic         accepted,
  output logic         accepted_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic         out_last
);

  logic         capture_valid;
  logic [159:0] capture_data;
  logic         capture_last;
  logic         ready_q;
  logic         ready_seen;
  logic         take;
  logic         pop;
  logic         room;
  logic [160:0] entry [0:1];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;

  // Capture the pins
  always_ff @(posedge clk) begin
    capture_valid <= vox_valid;
    capture_data <= vox_data;
    capture_last <= vox_last;
  end

  // Remember whether ready was offered
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= vox_ready;
    end
  end

  assign vox_ready = ready_q & ~rst;
  assign take = capture_valid & ready_seen & ~rst;
  assign accepted = take;
  assign accepted_last = take & capture_last;
  assign pop = out_valid & out_ready;

  // A beat may still arrive in the cycle that ready_q is being decided for, and the
  // captured beat is written only now, so both count as taken. Pops are left out to
  // keep the downstream ready off this path.
  always_comb begin
    room = 1'b0;
    if (count == 2'd0) begin
      room = ~(take & ready_q);
    end
    if (count == 2'd1) begin
      room = ~take & ~ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= allow & room;
    end
  end

  // Write captured beats
  always_ff @(posedge clk) begin
    if (take) begin
      entry[write_pointer] <= {capture_last, capture_data};
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (take) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + {1'b0, take} - {1'b0, pop};
    end
  end

  assign out_valid = count != 2'd0;
  assign out_data = entry[read_pointer][159:0];
  assign out_last = entry[read_pointer][160];

endmodule
