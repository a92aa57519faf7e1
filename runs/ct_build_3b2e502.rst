Build of the mended RTL (3b2e502) in one build folder
=====================================================

The first layout of the RTL frozen at 3b2e502 was made by ``make`` in one clone and build folder,
in steps, while the flow's settings were still changing. It is not a clean ``make signoff`` run:
the slice was built from f9491dd, whose slice inputs (RTL, constraints, flow settings and
scripts) are the same as 3b2e502's, so the stage keys agree, and the top from 3b2e502 on. Each
later step took the clone's checkout of the commit named with it. The threads were pinned to
cores: the top's runs to 11 cores, the slice's to the other 4.

Slice
-----

``make signoff-run-ct_slice`` (checkout 6438fd7, record judged):

* **SIGNOFF PASS ct_slice, 29 passed** (record 18 of 18); not applicable: frozen, antenna,
  rebuilt, levels, faults.
* Figures equal to those of the slices of make signoff of 6131efa and 668bafd: setup
  +2.837 ps, hold +9.433 ps, 17,958 placed cells, 2,725.6 um2 of cells, wire length
  181,855 um, 28.336 mW, IR drop 0.178%, clock-pin slew 21.4 ps, port skew 27.5 ps, mutants
  29 of 30 and 19 of 20, lines 100% and branches 99.29%. The own clock-slew check read 50.8 ps
  at slow.
* The first attempt, run alone as ``make signoff-run-ct_slice``, stopped its drc and lvs items
  on a missing ``views/ct_slice.gds``, the hand-off copy that the configuration reads: only the
  top's finish and ECO stages asked make for it. The slice's sign-off targets now depend on it
  (6438fd7).

Top, to detailed routing
------------------------

``make top-route`` (3b2e502). The global-route stage ended at setup +27.1 ps by its own estimate
after one legalized round. Detailed routing took 105 minutes at twelve threads on 11 cores
(8.8 threads busy on average), beside the slice's runs on the other 4: 11,869, 1,612, 1,016,
12, 1, 1 and 0 violations. The routed and filled top, timed by the closure's first round on
the flow's extraction with the base constraints:

==========================  ============================================
figure                      routed top before closure
==========================  ============================================
setup, SS                   -25.1 ps
hold, FF                    +0.4 ps
pins over 160 ps            4
==========================  ============================================

So the top lost 52 ps of setup from its global-route estimate to its extraction, which the
closure is there to take back.

Closure
-------

First try, clock wires kept (ca1a196 and 0bffc45): the round resized 15 slew drivers and left
2 pins over 160 ps that no resizing reaches (a load at 160.1 ps behind a driver already made a
BUFx24, ``u_backend_table/g_sram[1].u_sram/wire18255/A``, and a load of a slice output,
``u_backend_table/place13835/A``), and estimated setup +25.6 ps. Its routing kept the 1,112
clock nets' wires and cleared their dont_touch. The first iteration took 30 minutes at twelve
threads, as long as one of the full route, and ended at 1,061 violations; after 45 minutes the
router stopped on::

  [ERROR DRT-1231] Pin u_dispatch/install_key\[37\]$_DFF_P_/SI does not have access point

and the round's retry started routing again from the beginning. The try was stopped there, and
the setting removed (495e852): it saves no routing time on this top.

Second try (495e852, ``make top-finish``): clock nets routed again from their guides, as in the
closure of make signoff of 6131efa, and the two pins above buffered by ``flow/scripts/eco.tcl``
(STRONGEST DRIVERS): a BUFx12f halfway along each wire, driving the failing load alone. Setup
repair resized 24 cells (21 to a lower threshold voltage) on 22 endpoints and hold repair added
11 buffers on 14.

=======================  ====================  ====================  ====================
figure                   start                 estimate              routed, extracted
=======================  ====================  ====================  ====================
setup, SS                -25.1 ps              +25.6 ps              **+25.0 ps**
hold, FF                 +0.4 ps               +5.3 ps               **+3.4 ps**
pins over 160 ps         4                     0                     **0**
=======================  ====================  ====================  ====================

Its routing changed 81 nets and routed the 1,112 clock nets again: 4,667, 138, 67, 2, 2 and 0
violations, 78 minutes at twelve threads on 11 cores. The whole round took 87 minutes. The
second round found every limit met and wrote its start unchanged, so the closure made one round.

Sign-off of the top
-------------------

After ``make views`` (both hand-offs), ``signoff run signoff/ct_top.toml -j 10 --record`` (what
``make signoff-run-ct_top SIGNOFF_RECORD=1`` runs) on ten cores, 54 minutes, with
``make signoff-own-checks`` beside it on the other five:

* **SIGNOFF PASS ct_top: 29 passed**; not applicable: frozen, antenna, rebuilt, faults,
  record. ``--record`` wrote the top's 17 figures into ``runs/signoff.csv``, since the RTL
  change moved them, so the record check was not judged. Against the figures of 6131efa they
  moved by less than the check's 2%: cell area 4,789.95 to 4,806.65 um2, wire length 439,840 to
  434,462 um, power 152.97 to 152.92 mW, setup +21.444 to +25.0 ps, hold +5.92 to +4.694 ps
  (2% of the period is 18.9 ps).

==========================  =====================================================
figure                      top of the build of 3b2e502
==========================  =====================================================
setup, SS, ``func``         +25.0 ps (33,372 endpoints); TT +168.6 ps, FF +218.9 ps
hold                        +4.694 ps at FF, +23.2 ps at SS
``shift``                   setup +241.7 ps at SS, hold +4.694 ps at FF
clock-pin slew, port skew   48.3 ps, 29.4 ps
IR drop                     1.98%
drc, lvs, routing           pass, 0 violations
mutants                     28 of 30, 20 of 20
coverage                    lines 100%, branches 99.68%
placed cells                32,779 (27,390 synthesized)
power                       152.92 mW with the slices (workload, TT)
==========================  =====================================================

The own checks passed: floorplan and pin order on the routed layouts, utilization 54.15%,
outline 412.128 x 316.44 um (1.3024:1, channels 11.664 um), SLVT 0% at both levels, hold buffers
3.16% (slice) and 3.07% (top), clock slew (top at slow 59.9 ps at
``clkbuf_north_clk_4_balance_1/A`` against 60 ps), flat timing at both corners and modes (slow
``func`` setup +24.7 ps and hold +23.2 ps, fast ``func`` setup +222.6 ps and hold +1.4 ps;
across the slice boundaries setup +36.0 ps and hold +17.6 ps), four-state, scan shift and the
self-tests of every check.

ECO of the slice
----------------

``make eco-signoff-ct_slice SIGNOFF_RECORD=1`` (the slice's rounds ran on four cores beside the
top's runs):

=======================  ====================  ====================  ====================
figure                   start (base)          round 1, routed       round 2, routed
=======================  ====================  ====================  ====================
setup, SS                +1.7 ps               -8.8 ps               **+11.2 ps**
hold, FF (10 ps unc.)    +3.5 ps               +8.3 ps               **+11.8 ps**
pins over 120 ps         216                   24                    **0**
=======================  ====================  ====================  ====================

``scripts/check_eco_moves.tcl``: 462 added, 41 resized, 0 removed, 503 changed cells, 2.80%
(at most 3%), ECO MOVES PASS. The sign-off run gave **SIGNOFF PASS ct_slice-eco, 29 passed**
(frozen 6 of 6, slack, electrical, drc, lvs, mutants and the rest; setup +12.161 ps, hold
+12.024 ps, 28.35 mW, IR drop 0.179%), and its ``--record`` rewrote the slice ECO's 16 figures, which moved by under 2%
from those of the worktree build of f1a4c71. The figures equal those of the slice's rounds of
668bafd (``ct_slice_eco.rst``).

Not run
-------

* The top's ECO rounds, views and sign-off, and the ECO's own checks.
* The sign-off command at release bars.
* A clean ``make signoff`` of one commit: the figures above come from the steps named.
