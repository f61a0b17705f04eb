DRC draws, run 5
================

Draws of sign-off's DRC windows on release 2.2's top, whose layout is new
(*mqr_top, sign-off run 8*). The slice's layout is release 2.0's, byte for
byte in its DEF, so its three draws of *DRC draws, run 3* stand. Each draw
ran in a folder of its own::

   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 13 --out build/signoff-drc/top-13
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 14 --out build/signoff-drc/top-14
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 15 --out build/signoff-drc/top-15
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 16 --out build/signoff-drc/top-16
   make drc-windows DRC_GDS=build/mqr_top/final.gds \
     DRC_RUNS="build/signoff/mqr_top build/signoff-drc/top-13 build/signoff-drc/top-14 \
     build/signoff-drc/top-15 build/signoff-drc/top-16"

Seeds 13 and 14 ran beside the slice's record and release runs, seeds 15
and 16 beside the top's release run. Every draw passed with no violation::

   PASS  drc          3 of 3 items passed, 3288 s     (seed 13)
   PASS  drc          3 of 3 items passed, 3369 s     (seed 14)
   PASS  drc          3 of 3 items passed, 3462 s     (seed 15)
   PASS  drc          3 of 3 items passed, 3434 s     (seed 16)
   PASS  drc          3 of 3 items passed, 2989 s     (default draw, mqr_top, sign-off run 8)

Each draw checks 288 windows. Together the five checked 747 of the top's
1,440 windows (51.9%) and 415 of the 692 windows that hold logic (60.0%),
against 753 and 421 of 694 on release 2.1's top (*DRC draws, run 4*). The
277 windows with logic that no draw reached have not been checked on this
layout. The stock markers that sign-off does not judge (146,328 to 151,307
a draw, in 16 rules that stock blocks break too) are as on earlier tops.
