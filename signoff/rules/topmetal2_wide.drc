# TopMetal2 space beside a wide line: the kit's recommended rule TM2.bR, as the kit's design rules state it.
# A TopMetal2 line wider than 5.0 um keeps 5.0 um from any other TopMetal2 shape over a parallel run of more
# than 50.0 um. The kit's KLayout deck measures the rule from TopMetal2 to the wide parts alone, and on this
# machine's KLayout that leaves out two wide lines side by side. Here the space check is taken on all of
# TopMetal2, and a pair counts when either side belongs to a wide part, so wide lines side by side count too.
# The chip's sign-off runs this deck as one of its own (items own/topmetal2_wide/TM2.bR), and
# tests/topmetal2_wide_deck.py runs it on drawn cases. Layer 134/0 is TopMetal2 drawing in the kit's layer map.

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

wide_width = 5.0
wide_space = 5.0
wide_run = 50.0

topmetal2 = input(134, 0)
# Parts of TopMetal2 wider than wide_width: what survives shrinking by half the width and growing back
wide_parts = topmetal2.sized(-(wide_width / 2).um).sized((wide_width / 2).um)
close_pairs = topmetal2.space(wide_space.um, projection, projection_limits((wide_run + 0.001).um, nil))
close_pairs.interacting(wide_parts).output("TM2.bR",
  "Min. space beside a TopMetal2 line wider than #{wide_width} um, over a run of more than #{wide_run} um, " \
  "is #{wide_space} um")
