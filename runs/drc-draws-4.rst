DRC draws, run 4
================

Further draws of sign-off's DRC windows on release 2.1's top, whose layout
is new (*mqr_top, sign-off run 7*). The slice's layout is release 2.0's,
byte for byte in its DEF, so its three draws of *DRC draws, run 3* stand.
Each draw ran in a folder of its own::

   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 13 --out build/signoff-drc/top-13
   signoff run signoff/mqr_top.toml -j 3 --only drc --seed 14 --out build/signoff-drc/top-14
   signoff run signoff/mqr_top.toml -j 6 --only drc --seed 15 --out build/signoff-drc/top-15
   signoff run signoff/mqr_top.toml -j 6 --only drc --seed 16 --out build/signoff-drc/top-16
   make drc-windows DRC_GDS=build/mqr_top/final.gds \
     DRC_RUNS="build/signoff/mqr_top build/signoff-drc/top-13 build/signoff-drc/top-14 \
     build/signoff-drc/top-15 build/signoff-drc/top-16"

Seeds 13 and 14 ran side by side with the release run of *mqr_top,
sign-off run 7*, seeds 15 and 16 side by side after it. Every draw passed
with no violation::

   PASS  drc          3 of 3 items passed, 2866 s     (seed 13)
   PASS  drc          3 of 3 items passed, 2937 s     (seed 14)
   PASS  drc          3 of 3 items passed, 1578 s     (seed 15)
   PASS  drc          3 of 3 items passed, 1554 s     (seed 16)

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New to the draws
     - Verdict
     - Stock markers (not judged)
   * - default, *mqr_top, sign-off run 7*
     - 288
     - 288
     - pass
     - 150,415
   * - seed 13
     - 288
     - 150
     - pass
     - 145,860
   * - seed 14
     - 288
     - 125
     - pass
     - 149,683
   * - seed 15
     - 288
     - 103
     - pass
     - 149,861
   * - seed 16
     - 288
     - 87
     - pass
     - 146,915

Together the five draws checked 753 of the top's 1,440 windows (52.3%) and
421 of the 694 windows that hold logic (60.7%), against 766 and 418 of 690
on release 2.0's top (*DRC draws, run 3*). The 273 windows with logic that
no draw reached have not been checked on this layout.
