# frp_top functional clocks: core, register port and TAP, mutually asynchronous

create_clock -name core_clk -period 6.45 [get_ports core_clk]
set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.6 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
