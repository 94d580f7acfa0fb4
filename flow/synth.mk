# ---------------------------------------------------------------------------
# synth.mk    synthesis settings
# ---------------------------------------------------------------------------

# The area script maps for delay on this kit; the speed script left slower logic.
# The period reaches ABC as a delay target that neither script reads: 5,500
# and 2,800 ps gave the same netlist as 8,510 (r28).
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# ABC leaves about one buffer a gate; the floorplan step removes them.
export REMOVE_ABC_BUFFERS     = 1
