# ---------------------------------------------------------------------------
# tm2_wide_space.drc    the kit's rule TM2.bR on a GDS
# ---------------------------------------------------------------------------

# TM2.bR: TopMetal2 lines stand at least $space um apart where one of them is
# wider than $width um and they run side by side for more than $run um. The
# values come from the kit's rule file (scripts/gds_rules.py). The kit's
# main deck writes the rule as a separation between TopMetal2 and its wide
# part, which found neither of the two 2.0 um gaps of an 8 um wide ring on
# a GDS that has them; this script takes the spacing of TopMetal2 to itself
# and keeps the pairs that touch a wide line.
#
# Run: klayout -b -r tm2_wide_space.drc -rd input=GDS -rd topcell=TOP
#      -rd report=LYRDB -rd space=5.0 -rd width=5.0 -rd run=50.0

source($input, $topcell)
report("TM2.bR of the kit", $report)
deep

space = $space.to_f
width = $width.to_f
run   = $run.to_f

topmetal2 = input(134, 0)
wide      = topmetal2.sized(-(width / 2).um).sized((width / 2).um)
pairs     = topmetal2.space(space.um, projection_limits((run + 0.001).um, nil)).interacting(wide)
pairs.output("TM2.bR", "TopMetal2 space beside a line wider than #{width} um, over a run of more than #{run} um, is at least #{space} um")
