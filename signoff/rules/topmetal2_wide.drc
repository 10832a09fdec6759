# TopMetal2 beside a wide line: the kit's recommended rule TM2.bR, run in the sign-off's DRC
#
# The kit's layout rules (TopMetal2, rule TM2.bR) ask for a space of at least 5.0 um from a TopMetal2
# line wider than 5.0 um to any other TopMetal2 shape, where the two run side by side for more than
# 50.0 um, and leave inductor regions out. The sign-off's DRC runs the kit's deck, whose check of this
# rule passed the top's straps in pairs 3 um apart, so this deck checks the rule again, under its name.
#
# Inputs, as the sign-off passes them: $input (GDS), $top_cell, $report (marker database).

source($input, $top_cell)
report("TopMetal2 space beside a wide line", $report)

min_space = 5.0
wide_above = 5.0
min_run = 50.0

topmetal2 = polygons(134, 0)
inductor = polygons(27, 0)

# The parts of TopMetal2 wider than 5.0 um: shrinking by half that width removes every part that is
# not, and growing back restores the rest.
checked = topmetal2 - inductor
wide = checked.sized(-(wide_above / 2).um).sized((wide_above / 2).um)

# A wide line against any other TopMetal2 shape, and two wide lines against each other. The first check
# alone gives no marker for two wide lines side by side (the pairs in tests/topmetal2_wide/run.py), and
# neither did the kit's deck on the same cases and on the top with its straps 3.0 um apart, so the wide
# parts are also checked against each other.
run = projection_limits((min_run + 0.001).um, nil)
beside = checked.separation(wide, min_space.um, run) + wide.space(min_space.um, run)
beside.output(
  "TM2.bR",
  "TM2.bR: space under #{min_space} um beside a TopMetal2 line wider than #{wide_above} um over a parallel run of more than #{min_run} um")
