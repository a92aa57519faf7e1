make signoff of c86e4c4 (top fails setup by 3.66 ps)
=====================================================

A clean clone of commit c86e4c4 (the flow of 9724ae8, plus the closure round that routes the
clock nets again from their guides, ``CLOSE_REROUTE_CLOCKS``, and repairs setup to 25 ps) was
built with an empty ``build/`` by ``make -j3 signoff SIGNOFF_ECO=0``, as one command under
``env -i`` with only ``PATH``, an empty ``HOME`` and ``PYTHON_EXE``. Eight threads an ORFS run
except the top's detailed routing and closure (twelve). The run went **uninterrupted to its end
in 233 minutes** and exited with an error, because the top's sign-off run and the own checks
failed. Repair-only probes with three threads and, from minute 200, a closure trial with eight
threads ran beside it at lower priority.

* **Slice: SIGNOFF PASS**, 28 passed (not applicable: frozen, antenna, rebuilt, levels, faults,
  record), with the same recorded figures as the slice of 28d4a17 (``runs/signoff.csv``).
* **Top: SIGNOFF FAIL**, 28 passed, failed: slack. Setup **-3.66 ps** at SS in ``func`` on one of
  19,372 endpoints (``u_table_writer/target[12]`` to ``u_table_writer/read_data[11]``, 3.66 ps in
  all). Everything else passed, drc (269 of the die's 1,344 windows) and routing included.
* Own checks: every one passed except flat timing at slow/``func``, which failed on the same
  endpoint (-3.7 ps).

Timeline
--------

=====================================================  ======================
step                                                   minutes from the start
=====================================================  ======================
slice synthesized, placed, tree built, global route    0 to 10
slice detailed route                                   10 to 65
slice finish and views; slice sign-off run             65 to about 105
top synthesized, placed, tree built                    11 to 32
top global route (legalized rounds)                    32 to 50
top detailed route (12,646, 1,453, 1,067, 34, 2, 2     50 to 106
and 0 violations; 56 min, 17.5 GB peak)
top extraction and closure round 1                     106 to 154
closure round 2                                        154 to 191
top finish, views and hand-off                         191 to 200
top sign-off run (drc 33 min) and own checks           200 to 233
=====================================================  ======================

Top closure
-----------

The routed top read setup +4.3 ps and hold +1.0 ps at FF by the flow's extraction, with one pin
over 160 ps, so the closure ran (flow constraints, with the 55 ps margin into the slices):

==================  ======================================  ======================================
figure              round 1                                 round 2
==================  ======================================  ======================================
start               setup +4.3 ps, hold +3.1 ps at FF,      setup -4.4 ps, hold +6.2 ps at FF,
                    1 pin over 160 ps                       1 pin over 160 ps
repair              15 cells resized (7 up, 8 to a lower    2 cells to a lower threshold voltage,
                    threshold voltage), pins swapped on 9,  pins swapped on 5
                    11 slew drivers resized, 1 hold buffer
estimate            setup +25.1 ps, hold +6.4 ps at FF      setup +25.0 ps, hold +6.2 ps at FF
routing             1,082 clock nets rerouted; 4,188, 101,  1,082 clock nets rerouted; 3,997, 79,
                    56, 11, 11 and 0 violations; no         13 and 0 violations; no DRT-1231
                    DRT-1231
routed, flow        setup **-4.4 ps** (``read_data[11]``),  setup **-3.7 ps** (``read_data[11]``),
extraction          hold +6.2 ps at FF, 1 pin over 160 ps   hold +6.0 ps at FF, no pin over 160 ps
==================  ======================================  ======================================

Routing the clock nets again cured the stuck routing of the rounds before (cd8a0ea, 9724ae8):
both rounds ended clean. But both read about 29 ps under their estimates.

Why the rounds read under their estimates
-----------------------------------------

The path into ``read_data[11]`` was reported with its input pins on the routed top before
closure, after round 1 and after round 2 (flow extraction, sign-off constraints of ``func``,
slow corner, separate OpenROAD sessions). The clock arrivals and every other stage stay within
a picosecond; what differs is two cells whose pins round 1 swapped:

====================================  =============  =============  =============
stage (gate delay, ps)                before         round 1        round 2
====================================  =============  =============  =============
``u_backend_table/_3799_`` (AO21x2)   A2, 51.7       A1, 55.1       A2, 53.1
``u_table_writer/_2223_`` (OR5x2)     B, 83.3        D, 88.5        D, 88.5
arrival at ``read_data[11]``          1,428.2        1,439.6        1,438.7
slack                                 +5.9           -4.4           -3.7
====================================  =============  =============  =============

A repair-only copy of round 1 on the same start (the same 15 resizes and 9 swaps, +25.1 ps)
put every path into that endpoint at +31.0 ps or better after its repair; routed, both swaps
made it slower. Round 2's first move swapped ``_3799_`` back, for 12.5 ps by
its estimate; routed, the endpoint gained 0.7 ps. So the rounds' estimates credit pin swaps with
gains that the routed wires do not give. Setting the resizer's parasitics source to placement
(``flow/scripts/eco_estimated.tcl``) did not change that: a repair-only copy of round 1 made the
same 15 resizes and 9 swaps and estimated the same +25.1 ps. Without pin swaps
(``-skip_pin_swap``) the same repair-only copy resized 27 cells (12 up, 15 to a lower threshold voltage)
and estimated +25.4 ps.

Commit 134ba6e makes the closure and the top's ECO rounds swap no pins (``ECO_SKIP_PIN_SWAP``).

Closure without pin swaps
-------------------------

The closure of 134ba6e was run as a trial on this run's routed top (``5_3_fillcell``, the same
start as round 1 above), outside ``make``: ``flow/scripts/eco.tcl`` of 134ba6e under ORFS
``make run`` with the closure's settings and ``ECO_SKIP_PIN_SWAP=1``, eight threads, a folder
of its own, 61 minutes beside the end of the run and a CI dry run.

================  ===================================================================
step              result
================  ===================================================================
repair            11 slew drivers resized; 27 cells resized for setup (12 up, 15 to a
                  lower threshold voltage), no pin swapped; 1 hold buffer
estimate          setup +25.4 ps, hold +6.4 ps at FF, no pin over 160 ps
routing           1,082 clock nets rerouted; 4,216, 106, 56, 11, 11 and 0 violations;
                  no DRT-1231
routed, flow      setup **+21.4 ps** at SS, hold +5.7 ps at FF, no pin over 160 ps
extraction
round 2           every limit met at its start, database written unchanged
================  ===================================================================

So without pin swaps the routed round read 4.0 ps under its estimate, where the rounds with
them read 29.5 and 28.7 ps under.

The trial's database was then finished in this run's build folder (ORFS ``do-finish do-gds``
with it as ``5_route.odb``, which replaced that folder's finished top of this run) and judged by
``signoff run signoff/ct_top.toml -j 6 --only slack,electrical,clocks,routing --out
build/signoff/noswap_subset`` from the clone of c86e4c4 (the sign-off configuration is the same
at 134ba6e):

===========  =====================================================================
item         result
===========  =====================================================================
slack        PASS: setup **+21.444 ps** at SS in ``func`` (+156.8 ps TT, +214.1 ps
             FF), ``shift`` +185.5 ps at SS; hold +5.92 ps at FF, +17.9 ps at TT,
             +34.2 ps at SS
electrical   PASS
clocks       PASS: clock-pin slew 47.2 ps, port skew 21.9 ps, clock skew 82.9 ps
routing      PASS: 0 router violations
===========  =====================================================================

SIGNOFF PARTIAL (4 passed, the rest not run). This is a trial on a copy and a subset of the
items, not a ``make signoff`` run; the full run of 134ba6e or later decides.

Top sign-off run
----------------

=====================  ===================================================================
item                   result
=====================  ===================================================================
slack                  FAIL: setup -3.66 ps at SS, ``func`` (1 of 19,372 endpoints); setup
                       +155.3 ps at TT and +213.9 ps at FF; ``shift`` setup +185.6 ps at SS;
                       hold +6.128 ps at FF, +16.7 ps at TT, +34.2 ps at SS (both modes)
clocks                 PASS: clock-pin slew 47.2 ps, port skew 21.9 ps, clock skew 83.2 ps
electrical             PASS (no pin over 160 ps)
ir                     PASS: 1.98% (13.9 mV)
drc, routing, lvs      PASS (drc on 269 of 1,344 windows)
everything else        PASS (28 items in all)
=====================  ===================================================================

Own checks
----------

Floorplan, utilization, outline, SLVT share, hold-buffer share, pin order, clock slew at both
levels, four-state, scan shift and every check's self-test passed. Flat timing:

============  ==========  ===========  ==========================================
corner, mode  setup WNS   hold WNS     result
============  ==========  ===========  ==========================================
slow, func    -3.7 ps     +33.5 ps     FAIL (the top's ``read_data[11]``)
slow, shift   +380.8 ps   +34.2 ps     PASS
fast, func    +214.1 ps   +7.0 ps      PASS
fast, shift   +608.8 ps   +11.9 ps     PASS
============  ==========  ===========  ==========================================

Across the slice boundaries the worst setup at slow/``func`` is +33.5 ps (``u_registers/oc_set``
into slice 0's overflow bits) and the worst hold +56.3 ps: the -47.7 ps of 28d4a17 into the
slices is gone.

Picture: ``ct_top_c86e4c4.png`` is the flow's final picture of this run's top.

Not run
-------

The ECO revision (``SIGNOFF_ECO=0``) and ``signoff run --release``.
