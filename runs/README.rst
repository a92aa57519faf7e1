Verdigris-CT physical runs
==========================

Both levels are built by ``flow/flow.mk`` on ORFS with eight threads a run (twelve for the top's
detailed routing and closure), the slice first, since
the top takes the placed slice's views. Each run below was made in ``build/flow/LEVEL/`` with
``FLOW_VARIANT=base`` (``results``, ``logs`` and ``reports`` under ``asap7/LEVEL/base``), and its
figures come from ``make -f flow/flow.mk LEVEL-report``, which times ``3_place.odb`` with the
committed SDC at the slow corner (setup) and the fast corner (hold), 5% OCV, 10% on the
fakeram instances and 28 ps of setup uncertainty. Clocks are ideal at this stage.

Sizes
-----

Slice
~~~~~

The slice's core was first set from its first synthesis at ``PENDING`` = 16. The synthesized
cells took 2,617 um2, and the scan flops add 4,100 x 0.073 um2 = 299 um2. The first placement
(see ``ct_slice_first_place.rst``) grew these 2,916 um2 to 3,224 um2 with the taps, or 10.6%,
and the core was (3,224 + 5,618) / 0.54 = 16,374 um2, rounded to 1,668 sites by 676 rows.

``PENDING`` then went to 21 (``ct_slice_pending.rst``), and the core was sized again from the
measured cost of an entry: (3,728 + 5,618) / 0.54 = 17,307 um2, which we round to 1,716 sites by
692 rows, 92.66 x 186.84 um (17,313 um2). Both sides grew alike so that the top keeps its
1.3:1 with a 33 um south strip and a 90 um north strip. The row count is 4 modulo 8, so that the
M4 pins of the north SRAMs, flipped against the north edge, fall on tracks. The die adds 0.108
um each side and 2.16 um top and bottom, which keeps the rails and straps off the die edge (where
they would become pins) and the rows and SRAM pins on their grids: 92.88 x 191.16 um.

The placed slice at 21 holds 3,755 um2 of cells and taps, 54.1% with the SRAMs. The floorplan
check allows 54% with 6 points below (tree and repairs come later) and 4 above.

The first routed slice (``ct_slice_routed.png``) holds 4,108 um2 of cells and taps, so the
utilization check read 56.18% on its 17,313 um2 core, over the 55% that the target allows. The
core was sized again from that routed area: (4,108 + 5,618) / 0.54 = 18,011 um2. Rows stay 4
modulo 8, and the top must stay within 0.02 of 1.3:1, which a taller slice alone would break
(1.27:1 at 724 rows). We take 708 rows and 1,745 sites, 94.23 x 191.16 um (18,013 um2, 54.0% at
the first routed area), and a die of 94.446 x 195.48 um.

At eight entries
~~~~~~~~~~~~~~~~

``PENDING`` fell from 21 to 8 (plan, Credits), and both cores were derived again. A trial slice
at eight entries, before the install command, was placed and routed on a 91.476 x 169.56 um
core (``make slice-finish`` at six threads; its detailed routing took 83 minutes):

.. list-table::
   :header-rows: 1

   * - figure
     - ``PENDING`` 21, first full pass
     - ``PENDING`` 8, trial
   * - synthesized cells and SRAMs
     - 8,617.3 um2
     - 7,564.8 um2
   * - placed cells and taps
     - 3,755 um2
     - 2,501.7 um2
   * - routed cells and taps
     - 4,071 um2
     - 2,673.8 um2
   * - routed utilization
     - 53.79% of 18,013 um2
     - 53.46% of 15,510.7 um2

The install command adds 55 um2 to the synthesized slice, about 75 um2 routed at the growth
above, so the routed slice should hold about 2,750 um2 and (2,750 + 5,618) / 0.54 = 15,496 um2
of core. The width of 94.23 um would give a core 164.4 um high, and the SRAM columns need 168
um, so the height cannot take the whole cut. We take the lowest row count that holds the
columns and is 4 modulo 8, 628 rows (169.56 um), and 1,694 sites (91.476 um) of width:
15,510.7 um2, 54.0% at 2,750 um2. The die is 91.692 x 173.88 um.

The top's width then follows from the slices: 4 x 91.692 + 3 x 11.664 + 2 x 5.184 = 412.128
um. At 1.3:1 the height is 317 um; with 1,156 rows (4 modulo 8) it is 316.44 um, 1.302:1. The
south strip takes 44.28 um (was 32.94), the slices 173.88 um, and the gap below the table
9.96 um. Both outlines come in under the die-area goals of the first freeze (18,463 and 136,642
um2): 15,943.4 and 130,413.8 um2.

Top, first full pass
~~~~~~~~~~~~~~~~~~~~

* Width: 4 x 94.446 + 3 x 11.664 (channels) + 2 x 5.184 (margins) = 423.144 um.
* Height: 2.16 + 32.94 (south strip) + 195.48 (slices) + 6.18 + 84 (table SRAMs) + 2.16 =
  322.92 um, 1.310:1. The 1,180 rows are again 4 modulo 8 for the table SRAMs' pins.

The first outline, from the 92.88 x 191.16 um slice, was 416.88 x 318.6 um.

The table SRAMs stand in two facing pairs, one bank each, with a 10 um channel between the
SRAMs of a pair, centred over the middle slice channel.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - level
     - first synthesis (16)
     - first placement (16)
     - placement at ``PENDING`` 16
     - placement at ``PENDING`` 21
     - plan
   * - ``ct_slice``
     - 17,120
     - 19,220
     - 19,697
     - 22,201
     - 24,000
   * - ``ct_top``
     - 23,769
     - 24,386
     - 24,386
     - 24,879
     - 16,000
   * - design (four slices)
     -
     -
     - 103,174
     - 113,683
     - 112,000

Counts are standard cells without taps (2,112 a slice and 9,758 at the top at 21). At
``PENDING`` = 21 the design is 1.5% over its plan; 20 would have left it 1.5% under (110,334,
from the trial of ``ct_slice_pending.rst``). The slice is 7% under its plan and the top 55% over
it, mostly because the top's FIFOs, delay line and input buffer are flip-flops.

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
   * - slice at ``PENDING`` 20, sizing trial (``ct_slice_pending.rst``)
     - 3_place
     - -4.9
     -
     -
     -
     - 0
     - 3,641
   * - slice at ``PENDING`` 21, resized core (``ct_slice_pending.rst``)
     - 3_place, views
     - +0.5
     - 0
     - +6.0
     - 0.195
     - 0
     - 3,755
   * - top with the slice at 21, 416.88 x 318.6 um
     - 3_place
     - -3.2
     - -9.8
     - +8.4
     - 0.190
     - 0
     - 4,087

   * - slice routed, chains grouped by clock gate (``ct_slice_cts.rst``), sign-off run
     - 6_final, GDS
     - -45.9
     - -1,764
     - +6.5
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,046

   * - slice on the 18,013 um2 core, own SRAM clock buffers (``ct_slice_second_pass.rst``), sign-off run
     - 6_final, GDS
     - -19.3
     - -67
     - +2.3
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 3,996
   * - top on the second slice's early views, after the tree (``ct_clock_feeds.rst``)
     - 4_cts
     - -103
     - -202
     - +9.5
     -
     - 0
     -

   * - top routed on the second slice (``ct_top_routed.rst``), sign-off run
     - 6_final, GDS
     - -391
     - -11,530
     - -7.1 (SS), -31.5 (FF)
     - 0 (global route)
     - 0 (detailed route)
     - 4,236

   * - slice of ``make signoff`` from a clean checkout (``ct_make_signoff.rst``), sign-off run
     - 6_final, GDS
     - -12.9
     - -99.7
     - +27.5 (SS), +6.0 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,008
   * - top of ``make signoff`` from a clean checkout (``ct_make_signoff.rst``), sign-off run
     - 6_final, GDS
     - -43.8
     - -206.6
     - +20.4 (SS), +3.6 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,466
   * - slice at eight entries, before the install command (trial, ``ct_structural_fixes.rst``)
     - 6_1_fill
     -
     -
     -
     - 0 (global route)
     - 0 (detailed route)
     - 2,673.8 with taps
   * - slice of the frozen RTL 2f13b11 (``ct_frozen_slice.rst``), sign-off run
     - 6_final, GDS
     - +6.6
     - 0
     - +25.3 (SS), +4.0 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,692
   * - slice of ``make signoff`` of f1a4c71 (``ct_frozen_signoff.rst``), sign-off run
     - 6_final, GDS
     - +2.8
     - 0
     - +16.9 (SS), +9.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,725.6
   * - top of ``make signoff`` of f1a4c71 (``ct_frozen_signoff.rst``), sign-off run
     - 6_final, GDS
     - -37.1
     - -443.1
     - +0.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,778.9
   * - slice ECO round on the slice of f1a4c71 (``ct_slice_eco.rst``), ECO sign-off run
     - ECO 6_final, GDS
     - -7.7
     - -13.7
     - pass with 10 ps uncertainty
     -
     - some 12,000 routing markers (patches lost, fixed since)
     - 444 cells changed (2.47%)
   * - top, trial 5 of the rebuilt tree on the placed top of f1a4c71 (``ct_top_clock_columns.rst``), partial sign-off run
     - 6_final, GDS
     - -144.0
     - -413.4
     - +3.6 (FF)
     - 0 (global route)
     - 0 (sign-off routing); drc not run
     - not read
   * - slice ECO, two rounds, on the slice of f1a4c71 (``ct_slice_eco.rst``), ECO sign-off run
     - ECO 6_final, GDS
     - +10.5
     - 0
     - +33.9 (SS), +11.7 (FF) with 10 ps uncertainty
     -
     - 0 (sign-off drc and routing)
     - 505 cells changed (2.81%), 2,762.0
   * - slice of ``make signoff`` of 28d4a17 (``ct_signoff_28d4a17.rst``), sign-off run
     - 6_final, GDS
     - +2.8
     - 0
     - +16.9 (SS), +9.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,725.6
   * - top of ``make signoff`` of 28d4a17 (``ct_signoff_28d4a17.rst``), sign-off run
     - 6_final, GDS
     - -28.65
     - -298.2
     - +18.7 (SS), +5.3 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,811.4
   * - top of ``make signoff`` of cd8a0ea before closure (``ct_signoff_cd8a0ea.rst``), flow extraction with the sign-off constraints, not a sign-off run
     - 5_3_fillcell (routed, filled)
     - -16.3
     - -46.0
     - +25.5 (SS), +1.0 (FF)
     - 0 (global route)
     - 0 (detailed route)
     - not read
   * - top of ``make signoff`` of 9724ae8 before closure (``ct_signoff_9724ae8.rst``), flow extraction with the sign-off constraints, not a sign-off run
     - 5_3_fillcell (routed, filled)
     - +4.3
     - 0
     - +24.8 (SS), +1.0 (FF)
     - 0 (global route)
     - 0 (detailed route)
     - not read
   * - slice of ``make signoff`` of c86e4c4 (``ct_signoff_c86e4c4.rst``), sign-off run
     - 6_final, GDS
     - +2.8
     - 0
     - +16.9 (SS), +9.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,725.6
   * - top of ``make signoff`` of c86e4c4 (``ct_signoff_c86e4c4.rst``), sign-off run
     - 6_final, GDS
     - -3.66
     - -3.66
     - +34.2 (SS), +6.128 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,789.7
   * - top of c86e4c4 closed again without pin swaps, trial on a copy (``ct_signoff_c86e4c4.rst``), sign-off slack, electrical, clocks and routing only
     - 6_final
     - +21.444
     - 0
     - +34.2 (SS), +5.92 (FF)
     - 0 (global route)
     - 0 (sign-off routing); drc not run
     - not read
   * - slice of ``make signoff`` of 668bafd (``ct_signoff_668bafd.rst``), sign-off run
     - 6_final, GDS
     - +2.8
     - 0
     - +16.9 (SS), +9.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,725.6
   * - top of ``make signoff`` of 668bafd (``ct_signoff_668bafd.rst``), sign-off run (slack item failed on its stale pending row only)
     - 6_final, GDS
     - +21.444
     - 0
     - +34.2 (SS), +5.92 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,790.0
   * - the same top judged again from 83682dc, pending rows removed (``ct_signoff_668bafd.rst``), sign-off run, SIGNOFF PASS
     - 6_final, GDS
     - +21.444
     - 0
     - +34.2 (SS), +5.92 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,790.0
   * - slice of ``make signoff`` of 6131efa (``ct_signoff_6131efa.rst``), sign-off run, SIGNOFF PASS
     - 6_final, GDS
     - +2.8
     - 0
     - +16.9 (SS), +9.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,725.6
   * - top of ``make signoff`` of 6131efa (``ct_signoff_6131efa.rst``), sign-off run, SIGNOFF PASS
     - 6_final, GDS
     - +21.444
     - 0
     - +34.2 (SS), +5.92 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,790.0
   * - slice of the build of 3b2e502 (``ct_build_3b2e502.rst``), sign-off run, SIGNOFF PASS
     - 6_final, GDS
     - +2.8
     - 0
     - +9.4 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,725.6
   * - top of the build of 3b2e502 before closure (``ct_build_3b2e502.rst``), flow extraction
     - 5_3_fillcell
     - -25.1
     - not read
     - +0.4 (FF)
     - 0 (global route)
     - 0 (router)
     - not read
   * - top of the build of 3b2e502 after its closure round (``ct_build_3b2e502.rst``), flow
       extraction
     - 5_route
     - +25.0
     - 0
     - +3.4 (FF)
     - 0 (global route)
     - 0 (router)
     - not read
   * - top of the build of 3b2e502 (``ct_build_3b2e502.rst``), sign-off run, SIGNOFF PASS
     - 6_final, GDS
     - +25.0
     - 0
     - +23.2 (SS), +4.694 (FF)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 4,806.6
   * - slice ECO, two rounds, build of 3b2e502 (``ct_build_3b2e502.rst``), ECO sign-off run,
       SIGNOFF PASS
     - ECO 6_final, GDS
     - +12.2
     - 0
     - +12.0 (FF, 10 ps of uncertainty)
     - 0 (global route)
     - 0 (sign-off drc and routing)
     - 2,762.0

The first routed slice took nine detailed-routing iterations (14,666 violations after the first, 0
after the ninth), about 90 minutes on eight threads beside other runs. Its sign-off run
(``signoff run signoff/ct_slice.toml -j 8``, per item in ``signoff.csv``) passed DRC, LVS,
routing, IR drop, equivalence, crossings, power and the bench, and failed setup, clock-pin slew,
data slew and gate-level simulation, which were then listed in ``signoff/pending``.

Overflow is the global placer's final density overflow. There is no routing yet, so the
DRC count is that of ``check_placement``.

Pictures: ``ct_top_3b2e502.png`` shows the top of the build of 3b2e502 (the flow's final
picture); ``ct_top_668bafd.png`` and ``ct_slice_668bafd.png`` show the levels of ``make signoff``
of 668bafd, whose routed databases those of ``make signoff`` of 6131efa equal byte for byte, ``ct_top_c86e4c4.png`` the top of ``make signoff`` of c86e4c4 and
``ct_top_28d4a17.png`` that of 28d4a17 (the flow's final pictures), ``ct_top_trial5.png`` the routed top of trial 5 (``ct_top_clock_columns.rst``),
``ct_top_base.png`` and ``ct_slice_base.png`` the levels of ``make signoff`` of
f1a4c71, ``ct_top_signoff_build.png`` and ``ct_slice_signoff_build.png`` those of the first
``make signoff``, ``ct_top_routed.png`` and ``ct_slice_routed.png`` the earlier routed levels; ``ct_slice_place.png`` and ``ct_top_place.png`` show the placed levels at ``PENDING``
21 (cells grey, SRAMs green, slices red).

Function
--------

.. list-table::
   :header-rows: 1

   * - check (sign-off run)
     - ``ct_slice``
     - ``ct_top``
   * - bench, 12 runs
     - pass, 995 lookups per 1,000 cycles
     - pass
   * - mutants, all
     - 29 of 30 (at least 85%)
     - 28 of 30 (at least 85%)
   * - mutants, control
     - 19 of 20 (at least 70%)
     - 20 of 20 (at least 70%)

These come from the sign-off runs of the build of 3b2e502 (``ct_build_3b2e502.rst``). The top's
two survivors are described in Verdigris-CT testbench, Mutants that survive.
