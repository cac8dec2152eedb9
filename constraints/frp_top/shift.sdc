# frp_top, scan shift

# TCK
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Test controls
# scan_en and test_mode change only while TCK is stopped, so each mode holds them at its own values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Core and register roots on TCK
# Both controllers' root multiplexers pass TCK, so the roots get generated clocks of their functional names.
proc clock_root {controller} {
  foreach name [list $controller/u_root_mux/u_cell/X $controller.u_root_mux.u_cell/X] {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      return $pin
    }
  }
  error "no root multiplexer in $controller"
}
create_generated_clock -name core_clk -source [get_ports tck] -divide_by 1 [clock_root u_core_clock]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
create_generated_clock -name reg_clk -source [get_ports tck] -divide_by 1 [clock_root u_reg_clock]
set_clock_uncertainty -setup 1.5 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]

# Controller clocks
# The functional clocks keep running in shift, and each controller's own flops wait on them for the fall of
# scan_en. Nothing else takes them in this mode, so they cross to no other clock.
create_clock -name core_port_clk -period 6.45 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_port_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_port_clk]
create_clock -name reg_port_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.5 [get_clocks reg_port_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_port_clk]

source constraints/frp_top/common.sdc

# Scan chains, south, 45% of TCK
set_input_delay {*}$core_outside -max 22.5 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 22.5 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Reset run to the partitions in test mode
# Each partition takes 4.4 ns of the resets' 6.45 ns from its rst_n pin to its flops in test mode, so the
# top's run from core_rst_n to those pins gets the 2.05 ns left. The partitions' views, written in the
# functional mode, don't show that run, and only flat timing saw it miss.
set_max_delay 2.05 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_part_*/rst_n]
