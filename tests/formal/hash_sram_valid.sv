// Hash bank macro with only the entry valid bit stored

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [127:0] entry_valid;
  logic         read_valid;
  logic         was_read;
  logic [63:0]  free_data;

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      entry_valid[addr_in] <= wd_in[40];
    end
  end

  always_ff @(posedge clk) begin
    was_read <= ce_in && !we_in;
    read_valid <= entry_valid[addr_in];
  end

  // Return the stored valid bit (bit 40) after a read
  // free_data is left undriven and made free by setundef -anyseq, so every other bit, and
  // the whole word after a write or an idle cycle, may take any value.
  assign rd_out = was_read ? {free_data[63:41], read_valid, free_data[39:0]} : free_data;

endmodule
