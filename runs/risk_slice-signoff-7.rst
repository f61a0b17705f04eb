risk_slice, sign-off run 7
==========================

Release 2.0's slice: release 1.1's RTL (the slice's own RTL is unchanged)
rebuilt from synthesis with 32 islands of spare cells, and its whole
sign-off with the figures recorded::

   make slice-place slice-stitch slice-cts slice-route slice-views slice-gds
   signoff run signoff/risk_slice.toml -j 8 --record --out build/signoff/risk_slice

Layout
------

The islands were made after global placement, legalized by the first
detailed placement and fixed. Every stage from placement on found the 512
spares as placed. The farthest register lies 18.7 um from an island. The
router left no violation, and the synthesized netlist has the same 17,296
cells as release 1.1's.

Three earlier attempts stopped before a verdict:

* The first stopped in the netlist reader: the tie cell and its net were
  both named ``spare_<island>_tie``. The net is now ``spare_<island>_tielo``.
* The second had its timing sessions crash while the disk was full. Their
  logs were empty, and eight groups ended in ERROR. The run was stopped, old
  build folders were removed, and the layout was built again by make and
  came out byte for byte as before.
* The third, with ``--release --record`` together, was refused by the
  command: a record is written in a run of its own.

Result
------

::

   PASS  slack        36 of 36 items passed, 149 s
   PASS  power        3 of 3 items passed, 1352 s
   PASS  gatesim      24 of 24 items passed, 1722 s
   PASS  drc          3 of 3 items passed, 1728 s
   PASS  mutants      2 of 2 items passed, 2210 s
   SIGNOFF PASS risk_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (*risk_slice, sign-off run 6*)
     - Release 2.0 (this run)
   * - setup slack, SS
     - +70.9 ps
     - +70.3 ps, ``r_record[0]`` to ``u_check.c1_fail[2]``
   * - hold slack, FF
     - +11.5 ps
     - +5.4 ps
   * - clock skew, latency at SS
     - 25.3 ps, 229.0 ps
     - 26.1 ps, 229.8 ps
   * - cells at synthesis, placed
     - 17,296, 20,412
     - 17,296, 20,895 (512 spares among them)
   * - cell area
     - 3,531 um2
     - 3,605 um2 (75.1 um2 of spares, 2.08%)
   * - wire length
     - 196,898 um
     - 201,375 um
   * - static IR drop
     - 0.41%
     - 0.49% (3.41 mV)
   * - power, workload at TT
     - 57.8 mW
     - 56.2 mW
   * - mutants caught, all and control
     - 93.3%, 85%
     - 93.3%, 85%

The setup margin is release 1.1's within a picosecond. Hold at FF fell to
+5.4 ps. The flow repairs hold with 6 ps in hand, and the extracted routing
takes a little of it on a few paths. It stays positive at every corner,
and the flat timing of the top holds it (*Own checks, run 6*). The power
differs because the bench is release 1.1's, whose workload run is longer by
the bring-up that clears the halt, and the slice's figure is averaged over
the whole run. ``runs/signoff.csv`` holds this run's figures.

Not run here: the release bars, run apart (*Releases of pahang-mqr*,
section Release 2.0).
