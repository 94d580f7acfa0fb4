# ---------------------------------------------------------------------------
# tapcell.tcl    rows cut around the macros
# ---------------------------------------------------------------------------

# The kit has no tap or end cells. The halo keeps cells off the macros' pin edges.
cut_rows -halo_width_x 10 -halo_width_y 10
