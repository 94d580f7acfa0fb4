# ---------------------------------------------------------------------------
# environment.sdc    uncertainty, derates, drivers and loads
# ---------------------------------------------------------------------------

# Uncertainty
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Loads
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {blob_valid blob_data[*] blob_last}]

# Fanout, as the library's default
set_max_fanout 8 [current_design]

# The library allows 2.5 ns, which let placement leave a single gate
# driving a millimetre of the MBIST select. 1.0 ns is the SRAM inputs' limit.
set_max_transition 1.0 [current_design]
