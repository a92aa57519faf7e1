Slice, placement on the sized core
==================================

This run placed the slice RTL of 4,161 flip-flops on the core derived in ``README.rst``
(90.07 x 182.52 um, 16,440 um2), with the setup repair after detailed placement that
``ct_slice_first_place.rst`` introduced, and with the driving cell on every input including
``clk``. It produced the views that the top was placed with.

Result
------

::

   setup_wns_ps 0.1
   setup_tns_ps 0.0
   hold_wns_ps 4.7
   cells 19697
   taps 2056
   cell_area_um2 3295
   utilization_pct 54.2
   placement_overflow 0.194

The repair round started from -77.3 ps on 49 endpoints and closed them with 11 resized cells.
The run passes ``slice-gpl``, ``slice-check`` (``check_setup``, ``check_placement``, supplies and
the floorplan rules) and ``signoff run --early`` on ``3_place.odb``, with the slice's port
budgets given as ``[[timing.port]]`` entries in a scratch configuration.

Paths at zero slack
-------------------

The slice meets the placement target, but with no margin for the tree and routing. These
paths are the first that the RTL should shorten:

.. list-table::
   :header-rows: 1

   * - unit
     - start
     - end
     - levels
     - arrival
   * - write buffer, pending table
     - ``u_write_buffer/head_entry[3]``
     - ``g_way[1].u_sram/u_ram/wd_in[71]``
     - 14
     - 865 ps
   * - overflow bits
     - ``oc_set[1]`` (400 ps budget)
     - ``u_overflow/clear_marked``
     - 11
     - 887 ps

The SRAM write data is selected from the pending table by the head entry in the cycle of the
write, so a register on the write data (or on the selected pending entry) would take about
400 ps off. The overflow clear decodes the set from the input pins into the 512 mark bits in the
same cycle; registering ``oc_*`` once inside the slice would leave the whole cycle for it.

Not checked
-----------

Hold is with ideal clocks. The scan chains are not stitched: each scan flop's SI takes its
own D net for now.
