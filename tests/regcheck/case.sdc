# case.sdc : clock of the register-check small case
create_clock -name clk -period 10.0 [get_ports clk]
