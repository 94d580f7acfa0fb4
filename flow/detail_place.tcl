# ---------------------------------------------------------------------------
# detail_place.tcl    supplies of the cells that placement added
# ---------------------------------------------------------------------------

# Port and repair buffers are created after the grid: tie them to it.
global_connect
