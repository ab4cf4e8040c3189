# a third above the running frequencies of 90 and 125 MHz
ctx.addClock("clk_core", 120)
ctx.addClock("clk_mem", 166)
