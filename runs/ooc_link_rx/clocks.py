# a third above the running frequencies of 100, 90 and 50 MHz
ctx.addClock("clk_link", 133)
ctx.addClock("clk_core", 120)
ctx.addClock("clk_ctrl", 66.7)
