# ---------------------------------------------------------------------------
# marabou_dcc_shift.sdc    scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name pix_clk  -period 40.0 [get_ports pix_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers are bypassed so that the tester drives the resets.
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Environment, interfaces and crossings
# ---------------------------------------------------------------------------

source constraints/environment.sdc
source constraints/pix_clk_ports.sdc
source constraints/apb_pclk_ports.sdc
source constraints/crossings.sdc
