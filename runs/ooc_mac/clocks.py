# a third above the running frequencies of 125, 125 and 50 MHz
ctx.addClock("clk_rx", 166)
ctx.addClock("clk_mem", 166)
ctx.addClock("clk_ctrl", 66.7)
