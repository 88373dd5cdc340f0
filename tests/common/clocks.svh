// Both clocks of the benches from one source
// Included inside the bench's module, which declares core_clk, reg_clk and the parameters
// CORE_PERIOD and REG_PERIOD (ps). reg_clk rises with core_clk's first edge and every second
// one after it, so its falling edge meets a rising core_clk edge.

initial begin
  #(CORE_PERIOD / 2);
  forever begin
    core_clk = 1'b1;
    #(CORE_PERIOD / 2);
    core_clk = 1'b0;
    #(CORE_PERIOD / 2);
  end
end

initial begin
  #(CORE_PERIOD / 2);
  forever begin
    reg_clk = 1'b1;
    #(REG_PERIOD / 2);
    reg_clk = 1'b0;
    #(REG_PERIOD / 2);
  end
end
