create_clock -name clk -period 1176 [get_ports clk]
# axi_clk is clk divided by two outside the block with rising edges aligned, so
# both clocks start at 0 and every transfer between them is timed
create_clock -name axi_clk -period 2352 [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axi_clk}]

# The chip's clock generator delivers the two pins within 30 ps of each
# other at every corner, so each transfer between them carries that budget
# on top of the clocks' own uncertainty. OpenSTA replaces a clock's own value
# with the inter-clock one instead of adding to it, so the sums are written.
set_clock_uncertainty -setup 65 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 65 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 38 -from [get_clocks axi_clk] -to [get_clocks clk]
