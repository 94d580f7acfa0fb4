# ---------------------------------------------------------------------------
# marabou_dcc_func.sdc    functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name pix_clk  -period 8.51 [get_ports pix_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: scan shift is off, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Environment, interfaces and crossings
# ---------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/pix_clk_ports.sdc
source constraints/apb_pclk_ports.sdc
source constraints/crossings.sdc
