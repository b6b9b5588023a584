# The resets enter only synchronizers: each its own reset synchronizer, which
# asserts at once and releases on the clock, and presetn also a two-flop
# synchronizer of the power sequencer. Bound the wire to them and drop the hold
# check.
set resets [get_ports {rst_n presetn}]
set_max_delay -ignore_clock_latency $clk_period -from $resets
# asynchronous resets: no hold check, the synchronizer releases them
set_false_path -hold -from $resets

# rail_ack is asynchronous and enters one two-flop synchronizer: bound the wire
# and drop the hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rail_ack]
# asynchronous handshake input: no hold check
set_false_path -hold -from [get_ports rail_ack]

# Between clk and pclk only four-phase request and acknowledge bits cross,
# through two-flop synchronizers, beside address, write data and read data
# that stay held while the synchronized bit is seen. Each crossing is bounded
# to the core period, which is shorter than the synchronizer delay.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossing: no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# bounded as the other direction, for the acknowledge, read data and clk-domain reset
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous crossing: no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
