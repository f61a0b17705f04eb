Pins and outline, release 2.0 against release 1.1
=================================================

Release 2.0 of ``mqr_top`` and ``risk_slice`` is rebuilt from RTL with
spare cells, while the chip around it is integrated on release 1.1's
abstracts. Both levels must therefore keep release 1.1's LEF pins, pin order
and outline. This run builds release 1.1's abstracts again from its own
commit and compares them, and the PINS sections of both releases' routed
DEFs, with release 2.0's.

The slice passes at both views. The first build of release 2.0's top failed:
its outline, power bumps and every pin's layer, edge, direction and use were
kept, but 352 of its 549 signal pins sat at other places along their edges.
The top's floorplan now places every signal pin from a list taken from
release 1.1's DEF, and the rebuilt top's abstract equals release 1.1's.

Release 1.1's views
-------------------

Release 1.1 is commit 7294746. Its tree was extracted into a scratch folder
and given a build folder of its own, holding release 1.1's routed databases
as that commit's makefiles name them::

   git -C /work/main archive 7294746 | tar -x -C /var/cache/pahang-mqr/rel11-src
   ln -s /var/cache/pahang-mqr/rel11-build /var/cache/pahang-mqr/rel11-src/build

.. list-table::
   :header-rows: 1

   * - Build folder
     - Taken from ``/var/cache/pahang-mqr/rel11``
   * - ``risk_slice/final.{odb,def,v,spef,gds}``, ``risk_slice/views/``,
       ``risk_slice/reports/10_route.latency.rpt``
     - ``risk_slice``
   * - ``mqr_top/final.{odb,def,v,spef,gds}`` (release 1.0's top)
     - ``mqr_top_1v0``
   * - ``mqr_top_eco/final.{odb,def,v,spef,gds}`` (release 1.1's top)
     - ``mqr_top_eco``

The files are hard links (``cp -l``), not copies, because the disk had
1.3 GB free and copies would have taken about 1.7 GB. No step below writes
to them. ``make -n views`` listed only the copies into ``build/views`` and
the view sessions, with no placement or routing. Only the two abstracts were
made, each by release 1.1's own view script and its slow-corner session, at
4 threads::

   make build/views/risk_slice/risk_slice.lef build/views/mqr_top_1v1/mqr_top.lef

Both sessions ended without error and took 10 s together. Each abstract is byte for byte
the one kept with release 1.1 (SHA-256 ``7ec59301ffbe`` for the slice,
``cac41e65f33a`` for the top). Release 1.0's top abstract was not made again.

The comparison
--------------

``scripts/compare_pins.py`` reads two LEF abstracts of one macro, or the
DIEAREA and PINS sections of two DEFs, and compares:

* the outline (SIZE, ORIGIN, CLASS, SYMMETRY, FOREIGN and SITE in a LEF,
  DIEAREA in a DEF) and the macro's obstructions,
* every pin's name, direction and use, and its shapes as layer and
  rectangle, in microns,
* in a DEF, each pin's placement status, point and orientation,
* the order of the pins along each edge. A pin sits on every edge that one
  of its shapes touches and is sorted by the middle of that shape along the
  edge. The order is compared over the pins found on that edge in both files.

It prints one ``DIFF`` line per difference, then ``PASS`` or ``FAIL``. It
exits 0 when the files agree, 1 on a difference and 2 when it cannot run: a
missing file, no MACRO, a statement that it does not parse (antenna data,
polygons and vias included), a PINS count that does not match, or a crash.
A LEF is not compared with a DEF. Commands, from the repository::

   python3 scripts/compare_pins.py REL11/views/risk_slice/risk_slice.lef build/risk_slice/views/risk_slice.lef
   python3 scripts/compare_pins.py REL11/risk_slice/final.def build/risk_slice/final.def
   python3 scripts/compare_pins.py REL11/views/mqr_top_1v1/mqr_top.lef build/views/mqr_top/mqr_top.lef
   python3 scripts/compare_pins.py REL11/mqr_top_eco/final.def build/mqr_top/final.def

where ``REL11`` is ``/var/cache/pahang-mqr/rel11-build``. Release 2.0's files
were those of the build folder when its top's views had been written.

.. list-table::
   :header-rows: 1

   * - File of release 2.0
     - SHA-256
   * - ``build/risk_slice/views/risk_slice.lef``
     - ``7ec59301ffbe``
   * - ``build/risk_slice/final.def``
     - ``b45984292ebe``
   * - ``build/views/mqr_top/mqr_top.lef``
     - ``867dfa8be3c4``
   * - ``build/mqr_top/final.def``
     - ``f180e70ba6d7``

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and view
     - Pins (on edges)
     - Outline
     - Pins moved
     - Order
     - Verdict
   * - ``risk_slice`` LEF
     - 347 (top 345, left 2, right 2)
     - 94.77 x 214.65 um, equal
     - 0
     - equal
     - PASS, exit 0
   * - ``risk_slice`` DEF
     - 347, all FIXED
     - equal
     - 0
     - equal
     - PASS, exit 0
   * - ``mqr_top`` LEF
     - 551 (left 262, top 155, right 132, 2 power pins inside)
     - 473.418 x 295.92 um, equal
     - 352 of 549
     - differs on three edges
     - FAIL, exit 1, 707 lines
   * - ``mqr_top`` DEF
     - 551, ``clk`` and the bumps FIXED, the other 548 PLACED
     - equal
     - 352 of 549
     - differs on three edges
     - FAIL, exit 1, 1,059 lines

The slice's release 2.0 abstract is byte for byte release 1.1's, and its
DEF places every pin at the same point, so the slice keeps its pins, order
and outline.

At the top, no pin is missing, added, turned round or moved to another
layer or edge, and the bumps of VDD and VSS on M9 are unchanged. The moves
are along the edges, from 0.19 um to 30.9 um (median 1.15 um), and touch
every port group on all three edges (``mac_data`` 123, ``leg_data`` 91,
``fill_data`` 35, AHB 85, scan and control 18). ``clk`` is the one signal pin
of the north edge that the floorplan places by hand, and it has not moved::

   DIFF order on the right edge: 108 of 132 places differ, first at place 2: mac_data[112] against mac_data[116]
   DIFF order on the top edge: 103 of 155 places differ, first at place 27: HWDATA[1] against HWDATA[7]
   DIFF order on the left edge: 128 of 262 places differ, first at place 1: leg_data[44] against leg_data[25]

Cause and fix
-------------

The slice's floorplan places each port at a computed point with
``place_pin``. The top's floorplan places only ``clk`` that way and leaves
every other port to ``place_pins`` within the region of its edge, so
nothing holds a port to an earlier place. Release 1.1's top kept release
1.0's floorplan through the ECO, and the PINS sections of the two releases'
top DEFs compare equal (0 differences). Rebuilding release 2.0 from RTL ran
the floorplan again on a new netlist, and the placer chose other places.

The fix places every signal pin of the top at release 1.1's point, layer
and size. ``scripts/pins_from_def.py`` wrote ``flow/mqr_top/pins.tcl`` (one
``place_pin`` a pin, 549 in all) from release 1.1's routed top DEF, and the
top's floorplan sources that list in place of ``place_pins``::

   python3 scripts/pins_from_def.py --def REL11/mqr_top_eco/final.def \
     --source "release 1.1's routed top (commit 7294746)" --out flow/mqr_top/pins.tcl

The top was rebuilt from synthesis (its synthesized netlist came out byte
for byte as before) and its views written again, then compared once more:

.. list-table::
   :header-rows: 1

   * - Level and view
     - Differences
     - Verdict
   * - ``mqr_top`` LEF
     - none
     - PASS, exit 0
   * - ``mqr_top`` DEF
     - 548, each a pin's status alone: ``PLACED`` in release 1.1, ``FIXED``
       in release 2.0, at the same point
     - FAIL, exit 1
   * - ``risk_slice`` LEF and DEF
     - none
     - PASS, exit 0

``place_pin`` fixes the pins that it places, and release 1.1's
``place_pins`` had left them placed. Points, layers, sizes, edges and order
are equal, and the abstract, which is what integration holds, is equal. The
status is kept at ``FIXED``, so that no later step can move a pin of the
base.

Bad inputs
----------

The edits in ``tests/cases/pins`` each change a copy of release 2.0's slice
abstract, or of its DEF, in one way, and ``tests/cases/pins/run_cases.sh``
runs the comparison on each against the original::

   bash tests/cases/pins/run_cases.sh build/risk_slice/views/risk_slice.lef build/risk_slice/final.def WORK

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Exit
     - First line of the refusal
   * - ``pin_removed``
     - ``cfg_req_bank`` taken out
     - 1
     - ``pin cfg_req_bank: missing from the second``
   * - ``pins_swapped``
     - ports of ``cfg_req_field[0]`` and ``[1]`` swapped in place
     - 1
     - ``order on the top edge: 2 of 345 places differ``, and both pins' shapes
   * - ``outline_grown``
     - width 0.054 um larger
     - 1
     - ``outline SIZE: 94.77 BY 214.65 against 94.824 BY 214.65``
   * - ``layer_moved``
     - ``busy`` from M5 to M4
     - 1
     - ``pin busy: shape M4 (72.528 214.566 72.552 214.65) only in the second``
   * - ``def_pin_moved``
     - ``busy`` 144 database units along the edge in the DEF
     - 1
     - ``pin busy: placed FIXED (72.54 214.608) N against FIXED (72.684 214.608) N``
   * - ``file_missing``
     - second file absent
     - 2
     - ``No such file or directory``
   * - ``macro_missing``
     - MACRO block taken out
     - 2
     - ``no MACRO``
   * - ``pin_unparsed``
     - ``ANTENNAGATEAREA`` line added to ``busy``
     - 2
     - ``pin busy: unparsed ANTENNAGATEAREA 0.05``

Every case was refused as expected. The script also stopped with exit 2 on
a truncated LEF, a DEF without a PINS section, a LEF set against a DEF and a
malformed pin statement, which were tried by hand and are not in the cases.

Not checked
-----------

* Only orientation N occurs in these DEFs. The other seven orientations of
  a DEF pin are coded but not exercised.
* Antenna data, polygons and vias in a pin are refused, not compared. None
  occur in either release's files.
* A pin is sorted by the middle of its shape along the edge. Two pins with
  the same middle on one edge, on different layers, are ordered by name.
* The two power pins lie inside the top's outline, so they are compared by
  their shapes only, not by order.
* The bad cases are not run by make, and nothing else in the flow calls the
  comparison yet.
