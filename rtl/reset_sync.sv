// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic [1:0] stage;

  // Both edges of the reset pass two flops, because no scan flop of the kit has an
  // asynchronous reset pin.
  always_ff @(posedge clk) begin
    stage <= {stage[0], ~rst_n_async};
  end

  assign rst = stage[1];

endmodule
