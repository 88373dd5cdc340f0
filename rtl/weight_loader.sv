// Weight loader

module weight_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         wgt_tvalid,
  output logic         wgt_tready,
  input  logic [127:0] wgt_tdata,
  input  logic         wgt_tlast,
  input  logic         allow,
  output logic         accepted,
  output logic         accepted_last,
  output logic         load_open,
  output logic         load_error,
  output logic         load_cut,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_even,
  output logic [127:0] rd_odd
);

  localparam int unsigned BEATS = 432;

  logic         capture_valid;
  logic [127:0] capture_data;
  logic         capture_last;
  logic         ready_q;
  logic         ready_seen;
  logic [8:0]   beat;
  logic         write;
  logic         write_even;
  logic         write_odd;
  logic [7:0]   write_addr;
  logic         error_event;
  logic         error_q;
  logic         error_hold;
  logic         cut_q;
  logic         cut_hold;

  // Capture the pins
  always_ff @(posedge clk) begin
    capture_valid <= wgt_tvalid;
    capture_data <= wgt_tdata;
    capture_last <= wgt_tlast;
  end

  // Offer ready and remember it
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      ready_q <= allow;
      ready_seen <= wgt_tready;
    end
  end

  assign wgt_tready = ready_q & ~rst;
  assign accepted = capture_valid & ready_seen & ~rst;
  assign accepted_last = accepted & capture_last;

  // Count beats and track the open load
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= 9'd0;
      load_open <= 1'b0;
    end else if (accepted) begin
      load_open <= ~capture_last;
      if (capture_last) begin
        beat <= 9'd0;
      end else if (beat != 9'(BEATS)) begin
        beat <= beat + 9'd1;
      end
    end
  end

  // Write beat n to SRAM n mod 2 at n / 2, and drop beats past the last
  assign write = accepted & (beat != 9'(BEATS));
  assign write_even = write & ~beat[0];
  assign write_odd = write & beat[0];
  assign write_addr = beat[8:1];

  sram_256x128 u_wgt_even (
    .clk   (clk),
    .ce    (write ? write_even : rd_en),
    .we    (write_even),
    .addr  (write ? write_addr : rd_addr),
    .wdata (capture_data),
    .rdata (rd_even)
  );

  sram_256x128 u_wgt_odd (
    .clk   (clk),
    .ce    (write ? write_odd : rd_en),
    .we    (write_odd),
    .addr  (write ? write_addr : rd_addr),
    .wdata (capture_data),
    .rdata (rd_odd)
  );

  // Stretch the error pulses to two cycles for the register clock. These flops have
  // no reset term so that a reset cannot cut a pulse short, and their inputs fall to
  // zero within the first cycle of a reset.
  assign error_event = accepted_last & (beat != 9'(BEATS - 1));

  always_ff @(posedge clk) begin
    error_q <= error_event;
    error_hold <= error_q;
    cut_q <= rst & load_open;
    cut_hold <= cut_q;
  end

  assign load_error = error_q | error_hold;
  assign load_cut = cut_q | cut_hold;

endmodule
