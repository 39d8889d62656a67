# Clocks alone, which leaves every port path unconstrained
create_clock -name core_clk -period 1142.8 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
