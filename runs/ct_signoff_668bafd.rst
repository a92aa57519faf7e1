make signoff of 668bafd (every check met; the top's verdict failed on a stale pending row)
==========================================================================================

A clean clone of commit 668bafd (the flow of c86e4c4, with the closure and the top's ECO rounds
swapping no pins, ``CLOSE_SKIP_PIN_SWAP`` and ``ECO_SKIP_PIN_SWAP``) was built with an empty
``build/`` by ``make -j3 signoff SIGNOFF_ECO=0``, as one command under ``env -i`` with only
``PATH``, an empty ``HOME`` and ``PYTHON_EXE``. Eight threads an ORFS run except the top's
detailed routing and closure (twelve). The run went **uninterrupted to its end in 267 minutes**
(16,043 s) and exited with an error, because the top's sign-off run failed.

* **Slice: SIGNOFF PASS**, 28 passed (not applicable: frozen, antenna, rebuilt, levels, faults,
  record), with the same recorded figures as the slices of 28d4a17 and c86e4c4
  (``runs/signoff.csv``): setup +2.837 ps at SS, hold +9.433 ps at FF, clock-pin slew 21.4 ps,
  port skew 27.5 ps, IR drop 0.178%, 17,958 placed cells.
* **Top: SIGNOFF FAIL**, 28 passed, failed: slack, and that item failed only on its
  pending-list rule: ``fail pending/*: nothing fails under the pending row ct_top:slack: remove
  the row``. Its 36 other items passed: setup **+21.444 ps** at SS in ``func`` (+156.8 ps TT,
  +214.1 ps FF; ``shift`` +185.5 ps at SS), hold **+5.92 ps** at FF (+17.9 ps TT, +34.2 ps SS).
  The row had been written for the -3.66 ps of c86e4c4; the command fails a row under which
  nothing fails, and it had not been taken out before the run.
* Own checks: **every one passed** (``signoff: ct_top failed`` is the only failure that the
  target reported), flat timing included at all four corners and modes.

The top's slack and clock figures are the same, to the last digit the command prints, as those of the trial
closure without pin swaps on the routed top of c86e4c4 (``ct_signoff_c86e4c4.rst``, *Closure
without pin swaps*): the routed top before closure read the same, and the closure at twelve
threads made as many moves of each kind as the trial at eight and routed through the same
violation counts (the moves were not compared cell by cell).

Timeline
--------

=====================================================  ======================
step                                                   minutes from the start
=====================================================  ======================
slice synthesized, placed, tree built, global route    0 to 10
slice detailed route                                   10 to 79
slice finish and views; slice sign-off run             79 to about 110
top synthesized, placed, tree built                    12 to 38
top global route (legalized rounds)                    38 to 62
top detailed route (12,646, 1,453, 1,067, 34, 2, 2     63 to 146
and 0 violations, as in c86e4c4)
top extraction and closure round 1                     146 to 203
closure round 2 (every limit met, nothing written)     203 to 204
top finish, views and hand-off                         204 to 214
top sign-off run (drc most of it) and own checks       214 to 267
=====================================================  ======================

The run took 34 minutes longer than that of c86e4c4 although it skipped the second closure
round (37 minutes there). An ECO probe of eight threads ran beside it at the lowest priority
(``nice`` 19) from minute 3, on the slice of c86e4c4 and then on that run's trial top; it still
slowed the base: the slice's detailed routing took 69 minutes (55 in c86e4c4), and the top's
first two routing iterations 24 and 31 minutes (15 and 22). From minute 124 the probe was held
to three cores while the base was busy. ``make signoff`` now starts the slice's ECO only after
the top's detailed routing (``ECO_SLICE_AFTER`` in ``flow/eco.mk``), so that the two do not meet.

Top closure
-----------

The routed top read, by the flow's extraction with the flow constraints (55 ps margin into the
slices), setup +4.3 ps at SS, hold +3.1 ps at FF and one pin over the 160 ps limit, so the
closure ran:

==================  ==================================================================
figure              round 1
==================  ==================================================================
repair              24 pins over the aim, none over the limit after the slew drivers
                    were resized; 17 setup endpoints, 27 cells resized (12 up, 15 to a
                    lower threshold voltage), no pin swapped; 1 hold buffer
estimate            setup +25.4 ps, hold +6.4 ps at FF, no pin over 160 ps
routing             1,082 clock nets rerouted; 4,216, 106, 56, 11, 11 and 0 violations;
                    no DRT-1231 (56 minutes with extraction)
routed, flow        setup **+21.4 ps** at SS, hold +5.7 ps at FF, no pin over 160 ps
extraction
round 2             every limit met at its start, database written unchanged
==================  ==================================================================

The routed round read 4.0 ps under its estimate; with pin swaps (c86e4c4) the rounds had read
29.5 and 28.7 ps under theirs.

Top sign-off run
----------------

``signoff run signoff/ct_top.toml -j 12 --record`` inside the run:

===========  ====================================================================
item         result
===========  ====================================================================
slack        FAIL on the stale pending row only (see above); setup +21.444 ps at
             SS, hold +5.92 ps at FF, 33,362 endpoints timed
electrical   PASS (no pin over 160 ps)
clocks       PASS: clock-pin slew 47.2 ps, port skew 21.9 ps, clock skew 82.9 ps
ir           PASS: 1.98% (13.9 mV), each slice charged with its signed-off power
drc          PASS: 0 violations
routing      PASS: 0 router violations
lvs, equiv   PASS
levels       PASS on the slice's run of the same GDS and RTL
mutants      PASS: 28 of 30 (93.3%), control 20 of 20
power        152.97 mW with the slices (workload, TT)
===========  ====================================================================

Own checks
----------

=====================  ===================================================================
check                  result
=====================  ===================================================================
flat timing            PASS at slow/func (setup +21.4 ps, hold +32.9 ps), slow/shift
                       (+380.6, +34.2 ps), fast/func (+213.5, +5.9 ps), fast/shift (+608.9,
                       +12.1 ps); across a slice boundary setup +33.6 ps at slow/func
                       (``u_registers/oc_set[6]`` into ``u_slice0/u_overflow``), hold
                       +18.2 ps at fast/func (``u_slice1/lu_credit[0]`` into
                       ``u_dispatch/credit_in[2]``)
clock slew             PASS: top 58.9 ps at slow (``clkbuf_sram_39912/A``), 49.5 ps at
                       fast; slice 50.8 ps at slow, 43.6 ps at fast; limit 60 ps
utilization            PASS: slice 54.15% (2,780.6 um2 of cells and taps, 5,617.9 um2 of
                       SRAMs, 15,510.7 um2 core)
outline                PASS: channels 11.664 um, 412.128 x 316.44 um
SLVT share             PASS: 0% at both levels
hold buffers           PASS: 3.16% (slice), 3.03% (top)
pin order              PASS
four-state reset       PASS at both levels, three seeds each
scan shift             PASS through every chain of both routed netlists
self-tests             every bad case rejected, with its reason
=====================  ===================================================================

The pending rows ``ct_top:slack`` and ``flat_timing`` were removed after this run (nothing
fails under either).

Sign-off of the same top with the row removed
---------------------------------------------

After the rows were removed (83682dc), ``signoff run signoff/ct_top.toml -j 12 --out
build/signoff/ct_top_83682dc`` was run from the same clone, brought to 83682dc (whose later
commits change only the ECO's scheduling and the pending list, so the base build is the same),
on the same build folder: **SIGNOFF PASS ct_top: 30 passed** (not applicable: frozen, antenna,
rebuilt, faults), 60 minutes beside a CI dry run. Setup +21.444 ps at SS, hold +5.92 ps at FF,
clock-pin slew 47.2 ps, port skew 21.9 ps, IR drop 1.98%, 0 drc and router violations; record
passed against this run's recorded figures. This is a second run of the command on the same
GDS, not a ``make signoff`` run; the top counts as signed off only once a ``make signoff`` run
from a clean checkout gives SIGNOFF PASS.

Picture: ``ct_top_668bafd.png`` and ``ct_slice_668bafd.png`` are the flow's final pictures of
this run's levels.
