DRC draws, run 3
================

Two further draws of sign-off's DRC windows on release 2.0's slice (the
layout of *risk_slice, sign-off run 7*), each in a folder of its own, and
the windows of the three draws placed on the die by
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

The top's two further draws were started beside them and stopped before
their end: a draw of the top takes about 90 minutes, which did not fit
before this stop. Only the default draw of the sign-off and release runs
has been judged on release 2.0's top.
