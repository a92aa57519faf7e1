Verdigris-CT integration notes
==============================

Verdigris-CT is delivered as one hard macro, ``ct_top``, with the four ``ct_slice`` partitions
inside it. The DPU carries two instances, one per 400 Gb/s port, on one register ring. These
notes cover what chip integration needs beyond the port list of the interface note.

Views
-----

Each level is handed over with its GDS, LEF abstract, Liberty timing model for the slow and
fast corners, netlist, SPEF and SDC by mode. The Liberty models are written from an SDC without
a driving cell on the clock port, one corner a session. The south-edge pin order ships as
``flow/ct_top/pin_order.txt``, the file that the floorplan script reads.

Placement and pins
------------------

* The parser abuts the south edge. The lookup, result and exception links sit there grouped by
  link, bits ascending from west to east, in the order of the pin-order file.
* ``clk`` and ``rst_n`` enter at the south centre.
* ``ring_in``, ``ring_out``, ``ring_clk`` and ``ring_rst_n`` sit on the east edge. The next node of
  the ring is not adjacent, so ``ring_out`` is timed into a 10 fF load with 2.0 ns of budget.
* The scan ports sit on the west edge.
* Power is taken from bumps on M9 over the block. The block uses M2 to M7 for signals and M8 and
  M9 for its grid.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other and to everything else. Both must run
while either reset is asserted. Each reset must be held for at least 16 ``clk`` cycles and 8
``ring_clk`` cycles, whichever is longer. A core reset may be applied alone while the ring runs,
and a ring reset alone while lookups run. The parser must treat every lookup outstanding at a
core reset as lost.

Firmware
--------

After a core reset, ``lk_ready`` stays low until firmware has loaded the shadow bank, flipped,
written ``AGE_LIMIT`` and ``EPOCH_SHIFT``, cleared the overflow bits and set ``CTRL.enable``, as
listed in the interface note. Firmware finds out about a core reset from ``RING_STATUS`` bit 0.

The two blocks on one ring are told apart by the hop count of each request: the first node acts
on hop 0, the second on hop 1. Responses carry hop 0 and are passed on unchanged by every node,
so they always reach firmware at the end of the ring.

Test
----

In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are held at 1.
``test_mode`` opens every clock gate. Chains 0 to 15 run through the slices (slice s, chain c on
bit 4s + c), chains 16 to 18 through the top's core logic and chain 19 through its ring logic.
The synchronizer flip-flops are on no chain.
