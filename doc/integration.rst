Verdigris-CT integration notes
==============================

Verdigris-CT is delivered as one hard macro, ``ct_top``, with the four ``ct_slice`` partitions
inside it. The DPU carries two instances, one per 400 Gb/s port, on one register ring. These
notes cover what chip integration needs beyond the port list of the interface note. The status
of each level and revision is given once, under Open items.

Hand-off
--------

Each level ships in two revisions. ``make views`` writes the base revision of both levels to
``build/flow/handoff/LEVEL/`` (``LEVEL`` is ``ct_slice`` or ``ct_top``), as ``make signoff``
does before its sign-off runs. ``make eco-views`` writes the ECO revision to
``build/eco/handoff/LEVEL/``, as ``make eco`` does before its checks on the ECO layouts.

==========================  ======================================================================
file                        contents
==========================  ======================================================================
``LEVEL.gds``               layout (the top's contains the four slices)
``LEVEL.lef``               abstract
``LEVEL_CORNER.lib``        Liberty timing model, ``CORNER`` being ``slow``, ``typ`` or ``fast``
``LEVEL.v``                 netlist
``LEVEL_CORNER.spef``       parasitics, one for each corner
``LEVEL_MODE.sdc``          constraints of one mode, ``MODE`` being ``func`` or ``shift``
``ct_top_pin_order.txt``    south-edge pin order, in the top's folders only
==========================  ======================================================================

* The Liberty views are written from the routed database, one corner a session and from the SDC
  without its driving cells. With several corners loaded every view took the slow
  clock-to-output, and a driving cell on the clock port is counted into every arc.
* Each mode's SDC is written out from the routed level (the ECO revision's from its ECO
  constraints), so that it reads in any STA tool. Times are in ps and capacitances in fF, the
  units of the kit's libraries. The port budgets refer to the register clock pin that stands
  for the mean clock arrival, with ``-reference_pin``.
* The kit has one set of extraction rules, so the three SPEF files of a level hold the same
  extraction.
* Both SRAM Liberty files hold only the typical condition (0.7 V, 25 C) and are read as the slow
  and the fast library at both levels. Each level's SDC gives its SRAMs a 10% cell derate,
  twice the common 5%. The slow and fast views, every setup and hold
  figure at SS and FF on a path to or from an SRAM pin, and flat timing on such paths are
  therefore estimates. The GDS holds the SRAMs as empty cells, so DRC and LVS, which see them
  only by their LEF pins, are estimates too. All of these must be checked again with SRAM views
  of the real corners before the chip is signed off.

Revisions
---------

The base revision ships as the current test chip with the limits of the specification. The ECO
revision has the same floorplan, pins, pin order, clock tree and flops. A hold and transition
repair round on each routed level adds and resizes cells, removes none and changes at most 3% of
the instances. Its ``constraints/LEVEL_eco.sdc`` reads the base SDC and changes two limits:

=============================================  ========  ========
limit                                          base      ECO
=============================================  ========  ========
hold clock uncertainty, slow and fast corners  5 ps      10 ps
data transition                                160 ps    120 ps
=============================================  ========  ========

Every other limit is the base's. The first ECO round starts from the routed base database and
the flow's own extraction of it, and ``make eco-signoff-ct_slice`` and ``make eco-signoff-ct_top``
sign off the result.

Pins and port budgets
---------------------

* The parser abuts the south edge. The result, lookup and exception links sit there on M5, west
  to east in that order, grouped by link with bits ascending from west to east. The order is
  that of ``ct_top_pin_order.txt``, which the floorplan script reads as
  ``flow/ct_top/pin_order.txt`` and ``make signoff`` checks on the layout.
* ``clk`` and ``rst_n`` enter at the south centre, between the lookup and exception links.
* The ring ports sit on M4 at the north end of the east edge, beside the ring node, and the
  scan and test ports on M4 at the south end of the west edge.

Port budgets count from the mean clock arrival at the block's own port registers, so the chip
times each link with the clock insertion of the Liberty view. Minimum delays are 0, and ``shift``
keeps the link and ring budgets of ``func``. Sign-off drives every input with a BUFx4 and loads
every output with 5 fF, and the ring ports with 10 fF because the next node is not adjacent.

==================  ================================================  ============  ========
interface           ports                                             clock         delay
==================  ================================================  ============  ========
lookup link         ``lk_valid``, ``lk_data`` in, ``lk_ready`` out    ``clk``       380 ps
result link         ``rs_ready`` in, ``rs_valid``, ``rs_data`` out    ``clk``       380 ps
exception link      ``ex_ready`` in, ``ex_valid``, ``ex_data`` out    ``clk``       470 ps
register ring       ``ring_in`` in, ``ring_out`` out                  ``ring_clk``  2,000 ps
scan and test       ``scan_en``, ``test_mode``, chains 0 to 18        ``clk``       200 ps
scan chain 19       ``scan_in[19]`` in, ``scan_out[19]`` out          ``ring_clk``  200 ps
==================  ================================================  ============  ========

Inside the top, the slice's SDC sets the budgets between the levels (plan, Port budgets between
the levels). Each delay is the share of the period outside the slice, which the top must meet.

==================================================  ======  ========================================
slice pins                                          delay   path left at the top
==================================================  ======  ========================================
``lu_*``, ``cfg_*``, ``oc_*``, ``scan_in`` in       400 ps  issue or register block to south pins
``br_*``, ``rst_n``, ``scan_en``, ``test_mode`` in  500 ps  response register, reset and test nets
``bq_*`` out                                        500 ps  north pins to table SRAMs, about 200 um
every other output                                  500 ps  south pins to merge and credit counters
==================================================  ======  ========================================

Clocks
------

============  ======  =======================  ==================  ==============
clock         levels  port                     ``func``            ``shift``
============  ======  =======================  ==================  ==============
``clk``       both    south centre of the top  0.943 ns, 1.06 GHz  10 ns, 100 MHz
``ring_clk``  top     east edge                4.0 ns, 250 MHz     10 ns, 100 MHz
============  ======  =======================  ==================  ==============

``clk`` and ``ring_clk`` are asynchronous to each other and to everything else, and both must
run while either reset is asserted. Every clock port of both levels has a BUFx12 beside it.
In the top, a trunk of BUFx12 runs along each strip, and each slice's clock pin is fed after the
tree from the ungated net that brings the slice's flops, at the insertion delay of its slow
view, nearest to the mean arrival at the top's flops. The clock insertion delay of each level at
each corner is given by the Liberty view of the revision, since no committed run record gives it
for the layouts of the frozen RTL.

Resets
------

``rst_n`` is sampled by a three-stage synchronizer on ``clk`` and ``ring_rst_n`` by a two-stage
synchronizer on ``ring_clk``, so each reset is asserted and released at edges of its own clock,
two to three cycles after its pin falls. Each must be held low for at least 16 ``clk`` cycles
and 8 ``ring_clk`` cycles, whichever is longer, which is 32 ns in ``func`` and 160 ns in
``shift`` (interface note, Resets). The SDC bounds the wire from each pin to its synchronizer at
943 ps and gives it no hold check.

A core reset may be applied alone while the ring runs, and a ring reset alone while lookups run.
``lk_ready``, ``rs_valid`` and ``ex_valid`` fall at one ``clk`` edge, and the logic behind them is
reset at the next. The parser must treat every lookup outstanding at a core reset as lost.
Firmware finds out about a core reset from ``RING_STATUS`` bit 0.

Power
-----

Power is taken from bumps on M9 over the top. The top uses M2 to M7 for signals and M8 and M9
for its grid, which is tied down to the slices' M5 straps. The 3% static drop of each rail is
shared between the levels because their drops add, 0.5% of the supply inside a slice and 2.5%
at the top. The analysis charges 3 mW for each 256x128 and 5 mW for each 256x256 SRAM on top of
their views' own power. The top's sources are a 50 um bump array on its M9 straps, with the two
rails alternating along each row, and the 2.5% holds only for a chip feed at least that dense.

================  ==========================  ====================  ==============================
level             power                       static drop, worst    sign-off run
                                              rail
================  ==========================  ====================  ==============================
``ct_slice``      28.34 mW                    0.178%                build of 3b2e502
``ct_top``        152.92 mW, slices included  1.98%                 build of 3b2e502
``ct_slice-eco``  28.35 mW                    0.179%                build of 3b2e502
``ct_top-eco``    not measured                not measured          none
================  ==========================  ====================  ==============================

Power is on the bench's workload at the typical corner. The top's ECO level has no sign-off run
of the RTL frozen at 3b2e502, so it has no power or drop figure.

Firmware
--------

Firmware tells the two blocks on one ring apart by the hop count of each request. The first
node acts on hop 0 and the second on hop 1. Responses carry hop 0 and pass every node unchanged,
so they reach firmware at the end of the ring. Commands are executed in ring order.

Start-up after a core reset (Resets, Core reset):

1. Read ``RING_STATUS`` until bit 1 is 0.
2. Write all 8,192 ``TABLE`` entries, then ``CTRL`` with ``flip`` set.
3. Write the 8,192 entries again if both banks must agree.
4. Write ``AGE_LIMIT`` and ``EPOCH_SHIFT``, then ``OVF_CLEAR`` with bit 15 set.
5. Install every flow that firmware holds, each by the install sequence below.
6. Write ``CTRL`` with ``enable`` set. ``lk_ready`` rises once every slice has swept.

Table load and flip (Backend table):

1. Write the new backends into the shadow bank through ``TABLE``, at their backend indices.
2. Write ``CTRL`` with ``flip`` and ``enable`` both set (0x0003). A write to ``CTRL`` also
   writes ``enable``, so a flip written alone would stop lookups.
3. Read ``STATUS`` bit 0 for the active bank. Connections keep their backend across the flip.

Install (Firmware install, Command and Firmware sequence), only while the set's overflow bit is
set or before ``CTRL.enable`` is set:

1. Write the key into ``INSTALL_KEY0`` to ``INSTALL_KEY6`` and the backend into
   ``INSTALL_BACKEND``, then write ``INSTALL``.
2. Read ``STATUS`` until ``install_busy`` is 0.
3. Read ``INSTALLS_DONE``, ``INSTALLS_PRESENT`` and ``INSTALLS_REFUSED`` for the outcome, and
   read ``EXCEPTIONS``.
4. Take in that many exceptions and answer those of the flow with the same backend. A done or
   present flow is then given up, and a refused one stays with firmware.

Overflow mark and clear (Table rules, Overflow bits):

1. Write ``OVF_MARK`` with the slice and set, then read ``STATUS`` and wait for its response.
2. Read ``EXCEPTIONS`` and take in that many exceptions.
3. Once firmware holds no flow of the set, write ``OVF_CLEAR`` with the slice and set.
4. A rise of ``CLEARS_REFUSED`` means that an exception of the set came after the mark, and the
   sequence starts again.

Test
----

In the ``shift`` mode both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are held at 1.
``test_mode`` opens every clock gate. Chains 0 to 15 run through the slices (slice s, chain c on
bit 4s + c), chains 16 to 18 through the top's core logic and chain 19 through its ring logic.
The synchronizer flip-flops are on no chain. The scan flops have only an inverting output, so a
chain inverts once for each flop. In ``func``, ``scan_en`` and ``test_mode`` must be static at 0,
because the SDC bounds their paths at ten core periods (9.43 ns) instead of one.

Open items
----------

The RTL is frozen at 3b2e502, with the two mends of the command path (interface note, Register
ring). These items come from the build of that RTL in ``runs/ct_build_3b2e502.rst`` and from the
make signoff run of 6131efa (``runs/ct_signoff_6131efa.rst``), on the RTL before the mends.

* Base revision, slice: SIGNOFF PASS (29 passed, with the record check) on the build of
  3b2e502, the same layout and figures as in make signoff of 6131efa.
* Base revision, top: SIGNOFF PASS (29 passed) on the build of 3b2e502, setup +25.0 ps at slow
  in ``func`` and hold +4.694 ps at fast, with every own check passing (flat timing at both
  corners and modes, clock slew, utilization, outline, SLVT share, hold buffers, pin order,
  four-state reset, scan shift). That run wrote the top's figures to ``runs/signoff.csv``, so its
  record check was not judged.
* Neither level of the frozen RTL has yet been signed off by one ``make signoff`` from a clean
  checkout, which is what releases it.
* ECO revision, slice: SIGNOFF PASS (29 passed) on the build of 3b2e502, setup +12.2 ps at slow
  and hold +12.0 ps at fast with 10 ps of uncertainty, 2.80% of the cells changed.
* ECO revision, top: not built on the frozen RTL, so the top ships in its base revision only.
  On the layout of 6131efa two top ECO rounds routed to setup +25.5 ps at slow and hold +2.3 ps
  at fast with 10 ps of uncertainty, no pin over 120 ps and 1.77% of the cells changed
  (``runs/ct_top_eco.rst``); the top's ECO views and sign-off have never run.
