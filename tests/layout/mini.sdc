# Clocks of the small test layout
create_clock -name clk -period 9.259 [get_ports clk]
create_clock -name pix_clk -period 37.037 [get_ports pix_clk]
