# ---------------------------------------------------------------------------
# pix_clk_ports.sdc    slope and blob stream budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set pix_clk_outside [at_mean_arrival pix_clk]

# ---------------------------------------------------------------------------
# Slope stream in, west edge
# ---------------------------------------------------------------------------

set slope_inputs [get_ports {slope_valid slope_data[*] slope_sol slope_sof}]
set_input_delay  {*}$pix_clk_outside -min 0.1 $slope_inputs
set_input_delay  {*}$pix_clk_outside -max 3.4 $slope_inputs
set_output_delay {*}$pix_clk_outside -min 0.0 [get_ports slope_ready]
set_output_delay {*}$pix_clk_outside -max 3.4 [get_ports slope_ready]

# ---------------------------------------------------------------------------
# Blob stream out, east edge
# ---------------------------------------------------------------------------

set blob_outputs [get_ports {blob_valid blob_data[*] blob_last}]
set_input_delay  {*}$pix_clk_outside -min 0.1  [get_ports blob_ready]
set_input_delay  {*}$pix_clk_outside -max 4.25 [get_ports blob_ready]
set_output_delay {*}$pix_clk_outside -min 0.0  $blob_outputs
set_output_delay {*}$pix_clk_outside -max 4.25 $blob_outputs
