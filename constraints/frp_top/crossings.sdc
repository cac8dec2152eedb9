# frp_top clock domain crossings

# Register port and MBIST handshakes
# A request, acknowledge, start or done is a toggle through a four-stage synchronizer. The other side's reset
# reaches a receiver through three stages, and the interrupt, valid and ready levels pass two. The address,
# data, mask and results are held until the synchronized toggle selects them. Each crossing is bounded to one
# core period, so held data settles at least three receiving cycles before it is used. Hold has no meaning
# between unrelated clocks.
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_max_delay 6.45 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# Scan ports outside shift
# scan_in reaches only scan data pins, which scan_en = 0 deselects, and nothing samples scan_out. Both are
# bounded like an asynchronous port, without a hold check. scan_in also gets an input delay of nothing at
# core_clk's source, because a bound from an input without one leaves the first flop of each chain
# unconstrained.
set_input_delay -clock core_clk 0.0 [get_ports scan_in*]
set_max_delay 6.45 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 6.45 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
