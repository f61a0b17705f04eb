DRC draws, run 1
================

Sign-off's DRC deck runs on a drawn share of each die's 10 um windows: 288
of the top's 1,440 and 44 of the slice's 220 (its note: "the deck ran on 288
of the die's 1440 windows; --seed draws others"). Every DRC verdict so far
rested on the default draw. Two further draws were run at each level, each
in a folder of its own::

   signoff run signoff/risk_slice.toml -j 2 --only drc --seed 11 --out build/signoff/risk_slice-drc-seed11
   signoff run signoff/risk_slice.toml -j 2 --only drc --seed 12 --out build/signoff/risk_slice-drc-seed12
   signoff run signoff/mqr_top_eco.toml -j 3 --only drc --seed 11 --out build/signoff/mqr_top_eco-drc-seed11
   signoff run signoff/mqr_top_eco.toml -j 3 --only drc --seed 12 --out build/signoff/mqr_top_eco-drc-seed12

The slice is release 1.0's (unchanged in release 1.1), and the top is
release 1.1's, the layout of *mqr_top_eco, sign-off run 1*.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Windows checked
     - Verdict
     - Violations
     - Stock markers (not judged)
     - Time
   * - ``risk_slice``, default (*Releases of pahang-mqr*, release run)
     - 44 of 220
     - pass
     - 0
     - 18,955
     - 35 min
   * - ``risk_slice``, seed 11
     - 44 of 220
     - pass
     - 0
     - 18,127
     - 29 min
   * - ``risk_slice``, seed 12
     - 44 of 220
     - pass
     - 0
     - 17,288
     - 28 min
   * - ``mqr_top_eco``, default (*mqr_top_eco, sign-off run 1*)
     - 288 of 1,440
     - pass
     - 0
     - 148,729
     - 89 min
   * - ``mqr_top_eco``, seed 11
     - 288 of 1,440
     - pass
     - 0
     - 148,156
     - 87 min
   * - ``mqr_top_eco``, seed 12
     - 288 of 1,440
     - pass
     - 0
     - 144,575
     - 85 min

Which windows a draw took is not printed. It was estimated from the
clipped layout that the check writes for each window (``drc/windowN.gds``),
taking the centre of the small shapes' extents as the window's place. The estimate
is rough (it puts some of the 288 windows of a draw on the same 10 um cell),
and by it the three draws cover about 68 of the slice's 220 windows and
about 480 of the top's 1,440, a third of each die, with about half of each
draw shared with another. Two thirds of each die have still not been
checked by the deck, so the DRC verdicts of both releases rest on a drawn
third of the die.

*DRC draws, run 2* places every window exactly and replaces this estimate.
