DRC draws, run 3
================

Further draws of sign-off's DRC windows on release 2.0, two on the slice
and four on the top, each in a folder of its own. The slice's two ran on
the layout of *risk_slice, sign-off run 7*, and the windows of its three
draws were placed on the die by
``scripts/drc_windows.py`` (*DRC draws, run 2*, says how)::

   signoff run signoff/risk_slice.toml -j 3 --only drc --seed 13 --out build/signoff/risk_slice-drc-seed13
   signoff run signoff/risk_slice.toml -j 3 --only drc --seed 14 --out build/signoff/risk_slice-drc-seed14
   make drc-windows DRC_GDS=build/risk_slice/final.gds \
     DRC_RUNS="build/signoff/risk_slice build/signoff/risk_slice-drc-seed13 build/signoff/risk_slice-drc-seed14"

Both draws passed with no violation::

   PASS  drc          3 of 3 items passed, 716 s      (seed 13)
   PASS  drc          3 of 3 items passed, 780 s      (seed 14)

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New to the draws
     - Verdict
     - Stock markers (not judged)
   * - default, *risk_slice, sign-off run 7*
     - 44
     - 44
     - pass
     - 19,456
   * - seed 13
     - 44
     - 21
     - pass
     - 17,377
   * - seed 14
     - 44
     - 10
     - pass
     - 18,267

Together the three draws checked 75 of the slice's 220 windows (34.1%) and
69 of the 107 windows that hold logic (64.5%). The islands add cells to
windows that held only routing in release 1.1, so 107 windows hold logic
where release 1.1's slice had 95.

The top's further draws ran after the stop that recorded the slice's, four
of them, so that the top has five draws as release 1.1's had. Each ran on
four threads, two at a time, beside the clean sign-off of *Whole sign-off
from a clean checkout, run 3*, on the layout of *mqr_top, sign-off run 6*::

   signoff run signoff/mqr_top.toml -j 4 --only drc --seed N --out build/signoff/mqr_top-drc-seedN
   make drc-windows DRC_RUNS="build/signoff/mqr_top build/signoff/mqr_top-drc-seed13 \
     build/signoff/mqr_top-drc-seed14 build/signoff/mqr_top-drc-seed15 build/signoff/mqr_top-drc-seed16"

with N of 13 to 16. Every draw passed with no violation::

   PASS  drc          3 of 3 items passed, 3028 s     (seed 13)
   PASS  drc          3 of 3 items passed, 3050 s     (seed 14)
   PASS  drc          3 of 3 items passed, 3491 s     (seed 15)
   PASS  drc          3 of 3 items passed, 3473 s     (seed 16)

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New to the draws
     - Verdict
     - Stock markers (not judged)
   * - default, *mqr_top, sign-off run 6*
     - 288
     - 288
     - pass
     - 149,289
   * - seed 13
     - 288
     - 153
     - pass
     - 145,155
   * - seed 14
     - 288
     - 131
     - pass
     - 149,289
   * - seed 15
     - 288
     - 107
     - pass
     - 147,958
   * - seed 16
     - 288
     - 87
     - pass
     - 146,322

Together the five draws checked 766 of the top's 1,440 windows (53.2%) and
418 of the 690 windows that hold logic (60.6%). Release 1.1's five draws
checked 772 windows, 379 of its 592 with logic. The top's islands and
their rows put cells in windows that held only routing in release 1.1,
which is why release 2.0 has more windows with logic. Each further draw
adds fewer new windows, and 272 of the top's windows with logic have not
been checked by the deck.
