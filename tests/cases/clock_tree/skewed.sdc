# ----------------------------------------------------------------------
# skewed.sdc
# Clocks of the skewed clock tree case
# ----------------------------------------------------------------------

create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
