# ---------------------------------------------------------------------------
# apb_pclk_ports.sdc    APB interface budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set apb_pclk_outside [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_pclk_outside -min 0.1 $apb_inputs
set_input_delay  {*}$apb_pclk_outside -max 9.0 $apb_inputs
set_output_delay {*}$apb_pclk_outside -min 0.0 $apb_outputs
set_output_delay {*}$apb_pclk_outside -max 9.0 $apb_outputs
