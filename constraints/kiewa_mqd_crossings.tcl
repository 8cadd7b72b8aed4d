# ----------------------------------------------------------------------------
# kiewa_mqd_crossings.tcl  Reset and clock-crossing bounds
# ----------------------------------------------------------------------------

set kiewa_crossing_bound 1241.2

# Reset ports
# Each reset takes its own domain's clock with a zero delay. The paths from
# it are timed only by the bounds that follow.
set_input_delay 0.0 {*}[at_mean_arrival [get_name [kiewa_clock clk_core]]] [kiewa_ports rst_core_n]
set_input_delay 0.0 {*}[at_mean_arrival [get_name [kiewa_clock hclk]]]     [kiewa_ports hresetn]

# rst_core_n is asynchronous to both clocks and drives only the clear pins of
# reset synchronizers, whose release is retimed in each domain. Its assertion
# is bounded to one clk_core period, and the hold (removal) check is dropped
# because the port has no clock to hold against.
set_max_delay -ignore_clock_latency $kiewa_crossing_bound -from [kiewa_ports rst_core_n]
set_false_path -hold -from [kiewa_ports rst_core_n]

# hresetn is handled as rst_core_n, with the same bound.
set_max_delay -ignore_clock_latency $kiewa_crossing_bound -from [kiewa_ports hresetn]
set_false_path -hold -from [kiewa_ports hresetn]

# The AHB request crosses to clk_core through a two-flop synchronizer, with
# address and write data held stable while it is pending. Each crossing path
# is bounded to one clk_core period so that held data settles before the
# synchronized request is used. There is no hold relation between the clocks.
set_max_delay -ignore_clock_latency $kiewa_crossing_bound -from [kiewa_clock hclk] -to [kiewa_clock clk_core]
set_false_path -hold -from [kiewa_clock hclk] -to [kiewa_clock clk_core]

# The acknowledge and read data return to hclk in the same way.
set_max_delay -ignore_clock_latency $kiewa_crossing_bound -from [kiewa_clock clk_core] -to [kiewa_clock hclk]
set_false_path -hold -from [kiewa_clock clk_core] -to [kiewa_clock hclk]
