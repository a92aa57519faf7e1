Slice, first placement
======================

The first slice RTL (4,100 flip-flops) was synthesized, swapped to scan flops and placed on
a trial core of 88.99 x 180.36 um (16,051 um2), with the stock ORFS placement steps only:
timing-driven global placement, ``repair_design`` and detailed placement.

Result
------

Placement was legal with a final overflow of 0.193, but timing at the slow corner missed by
far more than the 47 ps allowed at this stage::

   setup_wns_ps -152.6
   setup_tns_ps -25456.6
   setup_violations 496

The two worst path families, read from ``report_checks``:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - levels
     - arrival
   * - ``u_write_buffer/valid[4]``
     - ``g_way[1].u_sram/u_ram/wd_in[36]``
     - 20
     - 1,018 ps
   * - ``u_write_buffer/head[0]``
     - ``u_compare/hit[0]``
     - 22
     - 1,029 ps

Both run from the write buffer's head state through the pending table's entry select
(``u_pending``, a 16-way select behind a fan-out tree of four buffers) and back into the write
buffer, which drives the way SRAMs' write data, or forwards the write into the compare stage.

Cause and fix
-------------

Most of the miss was weak drivers left by the placer's own sizing, not the logic depth. One
round of ``repair_timing -setup`` on the legal placement (ORFS ``3_6_place_repair_timing``,
tried on this database) recovered all of it with almost no area:

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after setup repair
   * - WNS
     - -152.6 ps
     - +0.05 ps
   * - violating endpoints
     - 496
     - 0
   * - resized cells
     -
     - 148 (98 of them Vt swaps)
   * - buffers inserted, removed
     -
     - 6, 5

We therefore added that round to the flow's detailed placement (``flow/scripts/place_repair.tcl``
as ``POST_DETAIL_PLACE_TCL``) at both levels.

The run also gave the growth from the scan netlist to placement. Cell area went from 2,916 um2
(2,617 um2 synthesized plus 299 um2 for the scan flops) to 3,224 um2 with taps, 10.6%, which set
the slice's core area (see the derivation in ``README.rst``).

Not checked
-----------

Hold was not judged here: clocks are ideal until the tree is built.
