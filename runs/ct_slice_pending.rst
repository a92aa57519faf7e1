Slice, choice of PENDING
========================

The plan lets ``PENDING`` move from 8 to 24 so that the placed design comes nearest its
planned 112,000 cells. The placed counts below are standard cells without taps, read from
``3_place.odb`` of each run.

At ``PENDING`` = 16 (``ct_slice_place.rst`` and ``ct_top_place.rst``) the design held
4 x 19,697 + 24,386 = 103,174 cells, 8% under the plan. We then placed the slice at 20 on the
same core, in a build folder of its own, to measure the cost of an entry:

.. list-table::
   :header-rows: 1

   * - ``PENDING``
     - slice cells
     - cell area with taps (um2)
     - utilization on the 16,440 um2 core
     - WNS after the setup repair
   * - 16
     - 19,697
     - 3,295
     - 54.2%
     - +0.1 ps
   * - 20
     - 21,487
     - 3,641
     - 56.3%
     - -4.9 ps

An entry costs 448 cells and 87 um2 a slice, so 1,790 cells over the four slices. The totals
come to 110,334 at 20 and about 112,100 at 21, and we set ``PENDING`` to 21.

The slice core was sized again for 54%: with about 3,728 um2 of cells and taps,
(3,728 + 5,618) / 0.54 = 17,307 um2. We grew both sides by the same 2.9% so that the top keeps
its 1.3:1, which gives 1,716 sites by 692 rows (92.66 x 186.84 um, 17,313 um2, the row count
again 4 modulo 8 for the SRAM pins). The top follows as 416.88 x 318.6 um, 1.31:1.

Not checked
-----------

The run at 20 was a sizing trial only: no views were written from it and the top was not
placed with it. The figures at 21 are in the run table.
