# ---------------------------------------------------------------------------
# crossings.sdc    clock domain crossings and asynchronous resets
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# pix_clk and apb_pclk
# ---------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends on a dcc_sync first
# stage or on a holding register that a synchronized handshake qualifies, so only
# the skew between the bits of a transfer matters: it is bounded by one
# pixel-clock period, and the hold check has no meaning.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks pix_clk]

# Asynchronous crossing, see the bound above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks pix_clk]

# Read-back and acknowledge paths, bounded as above for the same reason.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_pclk]

# Asynchronous crossing, see the bound above.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_pclk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The reset pins are sampled by dcc_reset_sync and reach the reset pins of
# the registers directly only in test mode. A zero delay on the clock of their
# synchronizer gives their paths a start, so that the bounds below apply.
set_input_delay 0.0 -clock pix_clk  [get_ports pix_rst_n]
set_input_delay 0.0 -clock apb_pclk [get_ports apb_presetn]

# pix_rst_n is asserted asynchronously and released through dcc_reset_sync.
# The bound keeps its spread across the synchronizer and the test-mode bypass
# within one pixel-clock period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports pix_rst_n]

# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports pix_rst_n]

# apb_presetn is asynchronous in the same way and bounded by the same period.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports apb_presetn]

# Asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports apb_presetn]
