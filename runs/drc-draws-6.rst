DRC draws, run 6
================

Draws of sign-off's DRC windows on release 2.3's top, whose layout is new
(*mqr_top, sign-off run 9*). The slice's layout is release 2.0's, byte for
byte in its DEF, so its three draws of *DRC draws, run 3* stand. Each draw
ran in a folder of its own, with the seeds of *DRC draws, run 5*::

   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 13 --out build/signoff-drc/top-13
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 14 --out build/signoff-drc/top-14
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 15 --out build/signoff-drc/top-15
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 16 --out build/signoff-drc/top-16
   make drc-windows DRC_GDS=build/mqr_top/final.gds \
     DRC_RUNS="build/signoff/mqr_top build/signoff-drc/top-13 build/signoff-drc/top-14 \
     build/signoff-drc/top-15 build/signoff-drc/top-16"

Seeds 13 and 14 ran beside the record runs of both levels and the own
checks, seeds 15 and 16 beside the slice's second record and release runs.

Every draw passed with no violation::

   PASS  drc          3 of 3 items passed, 3805 s     (seed 13)
   PASS  drc          3 of 3 items passed, 3847 s     (seed 14)
   PASS  drc          3 of 3 items passed, 3838 s     (seed 15)
   PASS  drc          3 of 3 items passed, 3797 s     (seed 16)
   PASS  drc          3 of 3 items passed, 3194 s     (default draw, mqr_top, sign-off run 9)

Together the five checked 749 of the top's 1,440 windows (52.0%) and 423
of the 702 windows that hold logic (60.3%), against 747 and 415 of 692 on
release 2.2's top (*DRC draws, run 5*). The 279 windows with logic that no
draw reached have not been checked on this layout.
