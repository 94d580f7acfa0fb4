# ---------------------------------------------------------------------------
# scan_ports.sdc    scan input and output budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Chain 0 holds the apb_pclk registers and chains 1 to 7 the pix_clk registers.
# The tester takes 40% of the period of each chain's clock.
set apb_pclk_scan [expr {0.4 * [get_property [get_clocks apb_pclk] period]}]
set pix_clk_scan  [expr {0.4 * [get_property [get_clocks pix_clk] period]}]
set apb_pclk_tester [at_mean_arrival apb_pclk]
set pix_clk_tester  [at_mean_arrival pix_clk]

# Chain 0
set_input_delay  {*}$apb_pclk_tester -min 0.0 [get_ports {scan_in[0]}]
set_input_delay  {*}$apb_pclk_tester -max $apb_pclk_scan [get_ports {scan_in[0]}]
set_output_delay {*}$apb_pclk_tester -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$apb_pclk_tester -max $apb_pclk_scan [get_ports {scan_out[0]}]

# Chains 1 to 7
set pix_clk_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_clk_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$pix_clk_tester -min 0.0 $pix_clk_scan_in
set_input_delay  {*}$pix_clk_tester -max $pix_clk_scan $pix_clk_scan_in
set_output_delay {*}$pix_clk_tester -min 0.0 $pix_clk_scan_out
set_output_delay {*}$pix_clk_tester -max $pix_clk_scan $pix_clk_scan_out

# Scan enable is held in both signed-off modes. Its budget on pix_clk, the
# clock of seven chains, times it where the flow leaves it free.
set_input_delay {*}$pix_clk_tester -min 0.0 [get_ports scan_en]
set_input_delay {*}$pix_clk_tester -max $pix_clk_scan [get_ports scan_en]
