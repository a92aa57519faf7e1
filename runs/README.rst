Verdigris-CT physical runs
==========================

Both levels are built by ``flow/flow.mk`` on ORFS with eight threads, the slice first, since
the top takes the placed slice's views. Each run below was made in ``build/flow/LEVEL/`` with
``FLOW_VARIANT=base`` (``results``, ``logs`` and ``reports`` under ``asap7/LEVEL/base``), and its
figures come from ``make -f flow/flow.mk LEVEL-report``, which times ``3_place.odb`` with the
committed SDC at the slow corner (setup) and the fast corner (hold), 5% OCV, 10% on the
fakeram instances and 28 ps of setup uncertainty. Clocks are ideal at this stage.

Sizes
-----

Slice
~~~~~

The slice's core was set once from its first synthesis. The synthesized cells took 2,617 um2,
and the scan flops add 4,100 x 0.073 um2 = 299 um2. The first placement (see
``ct_slice_first_place.rst``) grew these 2,916 um2 to 3,224 um2 with the taps, or 10.6%. The
core is then (3,224 + 5,618) / 0.54 = 16,374 um2, which we round to 1,668 sites by 676 rows,
90.07 x 182.52 um (16,440 um2).

The width follows from the top: four slices, three channels and the margins must give the
top its 1.3:1 with a 35 um south strip and a 90 um north strip. The row count is 4 modulo 8,
so that the M4 pins of the north SRAMs, flipped against the north edge, fall on tracks. The die
adds 0.108 um each side and 2.16 um top and bottom, which keeps the rails and straps off the die
edge (where they would become pins) and the rows and SRAM pins on their grids: 90.29 x 186.84
um.

The placed slice holds 3,295 um2 of cells and taps, 54.2% with the SRAMs. The floorplan check
allows 54% with 6 points below (tree and repairs come later) and 4 above.

Top
~~~

* Width: 4 x 90.288 + 3 x 11.664 (channels) + 2 x 5.184 (margins) = 406.512 um.
* Height: 2.16 + 32.94 (south strip) + 186.84 (slices) + 6.18 + 84 (table SRAMs) + 2.16 =
  314.28 um, 1.29:1. The 1,148 rows are again 4 modulo 8 for the table SRAMs' pins.

The table SRAMs stand in two facing pairs, one bank each, with a 10 um channel between the
SRAMs of a pair, centred over the middle slice channel.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - first synthesis
     - first placement
     - latest placement
     - plan
   * - ``ct_slice``
     - 17,120
     - 19,220
     - 19,697
     - 24,000
   * - ``ct_top``
     - 23,769
     - 24,386
     - 24,386
     - 16,000

Counts are standard cells without taps (2,056 a slice, 9,277 at the top). With four slices the
design holds 103,174 placed cells against the planned 112,000, at ``PENDING`` = 16. The slice
is 18% under its plan and the top 52% over it.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - placement violations
     - cell area (um2)
   * - slice, first placement (``ct_slice_first_place.rst``)
     - 3_place
     - -152.6
     - -25,456.6
     - +5.9
     - 0.193
     - 0
     - 3,224
   * - slice, setup repair tried on it
     - 3_6_place_repair_timing
     - +0.1
     - 0
     -
     -
     - 0
     -
   * - slice, sized core and repair
     - 3_place
     - +3.5
     - 0
     - -1.6
     - 0.193
     - 0
     - 3,220
   * - slice, views for the top (``ct_slice_place.rst``)
     - 3_place, views
     - +0.1
     - 0
     - +4.7
     - 0.194
     - 0
     - 3,295
   * - top, scan enable at one period (``ct_top_place.rst``)
     - 3_5 (stopped in repair)
     - -66.2
     - -30,928
     -
     -
     -
     -
   * - top, static scan enable (``ct_top_place.rst``)
     - 3_place
     - +2.6
     - 0
     - +8.1
     - 0.192
     - 0
     - 4,003

Overflow is the global placer's final density overflow. There is no routing yet, so the
DRC count is that of ``check_placement``.

Pictures: ``ct_slice_place.png`` and ``ct_top_place.png`` show the placed levels (cells grey,
SRAMs green, slices red).
