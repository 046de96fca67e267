# Clock of the two-cell stand-in of the tile

create_clock -name clk -period 909 [get_ports clk]
