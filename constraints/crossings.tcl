# ============================================================================
# crossings.tcl  Bounds between the asynchronous clocks
# ============================================================================

# The three clocks come from unrelated sources. The groups keep their paths
# (-allow_paths) so that the bounds below still hold on every crossing
set_clock_groups -name unrelated_clocks -asynchronous -allow_paths \
  -group [get_clocks clk] -group [get_clocks ring_clk] -group [get_clocks tap_tck]

# Configuration and status handshakes between the ring and the core: the
# request, acknowledge and held data words are bounded to one core period
# with no clock latency, and their hold checks are meaningless
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The ring reset reaches the core only through the two-stage synchronizer
# of the status handshake, whose release may come late by up to a ring
# period, because the request that follows it is a level held until the core
# acknowledges it. The ring's own input budget is counted in the bound
set_max_delay $ring_period -from [get_ports ring_rst_n] -to [get_clocks clk]

# BIST start from the test access port and done and fail status back to it,
# each through a two-stage synchronizer or read only once done has settled
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
