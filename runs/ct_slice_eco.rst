Hold and transition ECO of the slice
====================================

Trial on the first slice of the frozen RTL
------------------------------------------

The hold and transition round of ``make eco-ct_slice`` (``flow/scripts/eco.tcl``) was tried on
the routed slice of the frozen RTL from ``runs/ct_frozen_slice.rst``, the one built before the
second slew repair at global routing. It read that slice's sign-off parasitics at SS and FF and
the ECO constraints (10 ps of hold uncertainty, 120 ps transition limit), with the settings of
that time: 5% slew margin, 5 ps hold margin, setup repaired only if negative, four threads.

What the round did
~~~~~~~~~~~~~~~~~~

::

    eco:   slow  setup WNS     5.7 ps, hold WNS    20.3 ps      (base, ECO constraints)
    eco:   fast  setup WNS   182.5 ps, hold WNS    -1.0 ps
    eco:   hold TNS -1.9 ps, transition violations 438, capacitance violations 0
    [INFO RSZ-0038] Inserted 149 buffers in 99 nets.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    eco:   fast  setup WNS   182.5 ps, hold WNS     5.2 ps      (after repair, new nets estimated)
    eco:   hold TNS 0.0 ps, transition violations 8, capacitance violations 0
    eco: wires removed from 169 changed nets
    eco moves: 193 added, 14 resized (10 of them moved), 0 moved, 0 removed
    eco moves: 207 changed cells, 1.18% of the base (at most 3%)

Detailed routing of the 169 changed nets, with the rest of the wiring kept, went 2,064, 344,
254, 12 and 0 violations in five passes and took 74 minutes on four threads beside two other
flow runs. The first draft's route had been stopped after its first pass, which is why it was
written down as not converging.

Sign-off of the result
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ct_slice_eco.toml --only slack,electrical,frozen``:

=====================  ====================  ==========================================
item                   base (ECO limits)     after the round
=====================  ====================  ==========================================
setup WNS, func SS     +5.7 ps (flow's STA)  -18.4 ps, ``rst_n`` to ``u_overflow/mark[241]``
hold WNS, FF           -1.0 ps               -2.1 ps, one SRAM data input
pins over 120 ps, SS   438                   18 (worst 173.1 ps, a buffer input in u_pending)
cells changed          0                     207 (1.18%)
frozen                 n/a                   pass (ports, pins, pin order, outline, clock tree, logic)
=====================  ====================  ==========================================

The setup miss is new: the round's slew buffers went onto the reset's fan-out to the overflow
bits (``load_slew7964`` and ``load_slew7963``), and once routed that path read 22 ps worse than
the estimate. Hold came out 7 ps under its estimate at FF, and the routed slews 5% margin did not
cover the new wires.

Changes for the next round
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup is repaired after the slew repair in every round, to a 10 ps margin.
* Slew repair aims 10% below the limit, and hold repair 12 ps above it.
* The round runs on eight threads.
* After extraction the round reads its own SPEF back before its last report, which otherwise
  repeated the estimated figures.

Not run on this trial: the rest of the sign-off items, the top's round, flat timing and scan
shift.

Round on the slice of make signoff (f1a4c71)
--------------------------------------------

The round with the changes above ran on the routed slice of the ``make signoff`` run of f1a4c71
(``runs/ct_frozen_signoff.rst``) and that run's sign-off parasitics, on four threads beside the
top's detailed routing. The slice now has no pin over 160 ps and repairs hold to 16 ps, so the
round started closer:

::

    eco:   slow  setup WNS     1.7 ps, hold WNS    12.8 ps      (base, ECO constraints)
    eco:   fast  setup WNS   172.5 ps, hold WNS     3.5 ps
    eco:   hold TNS 0.0 ps, transition violations 216, capacitance violations 0
    [INFO RSZ-0038] Inserted 266 buffers in 182 nets.
    [INFO RSZ-0051] Resized 26 instances: 9 up, 0 up match, 0 down, 17 VT
    [INFO RSZ-0032] Inserted 140 hold buffers.
    eco:   fast  setup WNS   176.5 ps, hold WNS    12.0 ps      (after repair, new nets estimated)
    eco:   hold TNS 0.0 ps, transition violations 6, capacitance violations 0
    eco: wires removed from 396 changed nets
    eco: ECO database, extracted by the flow's rules
    eco:   slow  setup WNS   -11.0 ps, hold WNS    31.5 ps
    eco:   fast  setup WNS   173.8 ps, hold WNS     8.3 ps
    eco:   hold TNS 0.0 ps, transition violations 28, capacitance violations 0
    eco moves: 406 added, 38 resized (9 of them moved), 0 moved, 0 removed
    eco moves: 444 changed cells, 2.47% of the base (at most 3%)

Detailed routing went 3,760, 431, 337, 36, 22, 4, 4, 4 and 0 violations and took 72 minutes.
The flow's setup figure times ``scan_en`` at the functional clock, which sign-off does not
(``func`` holds it at 0), so sign-off is the measure. ``signoff run
signoff/ct_slice_eco.toml`` (the whole configuration, six threads):

====================  =======================================  ==================================================
item                  base (ECO limits)                        after the round (sign-off)
====================  =======================================  ==================================================
setup WNS, func SS    +2.8 ps (sign-off with the base limits)  -7.7 ps, ``oc_set[3]`` to ``u_overflow/mark[251]``
hold WNS              +12.8 ps SS, +3.5 ps FF (flow's STA)     +31.5 ps SS, +8.3 ps FF
pins over 120 ps, SS  216 (flow's STA)                         28 (worst 144.4 ps, ``_1100_/A``)
cells changed         0                                        444 (2.47%)
routing               pass                                     fail, about 12,000 markers (below)
frozen, equiv, rtl    n/a                                      pass
====================  =======================================  ==================================================

The routing item read Min_Area, Corner_Spacing and end-of-line violations all over the die,
on nets that the round never touched, and noted that no wire had a patch: the round wrote its
database after ``extract_parasitics``, which drops the router's patches. ``lvs`` and ``drc`` missed two M2
shapes in the GDS, and the deck found 8,196 V1 enclosures by M2 and 751 corner spacings short,
for the same reason. The verdict was SIGNOFF FAIL, 23 passed, with routing, drc, lvs, slack,
electrical and record failed. The round now writes the database before it extracts.
The setup miss is again the overflow bits, now from the configuration port ``oc_set``, and 28
pins stay over 120 ps once the new wires are routed; both want a second repair pass on the
routed database's own extraction, with an incremental route after it, which the round does
not have yet.

The same round with the database written before extraction (a4ddc46) gave the same cells and
figures, and ``signoff run signoff/ct_slice_eco.toml --only routing,lvs,slack,electrical`` then
passed routing (6 of 6) and lvs (7 of 7, no shape missing from the GDS); slack and electrical
failed as before. DRC was not rerun on it.

Two rounds (09508f7)
--------------------

``make eco-ct_slice`` now runs a second round from the first round's database on its own
extraction. It ran at commit d62cb84 on the same base slice and sign-off parasitics as above,
six threads (``ECO_CORES=6`` on the command line; make's own setting is eight), beside a routed
trial top on twelve, in 104 minutes in all. The first round repeated the cells and figures of
the round above; the second:

::

    eco:   slow  setup WNS    -8.8 ps, hold WNS    31.5 ps      (round 1's database, its extraction)
    eco:   fast  setup WNS   175.3 ps, hold WNS     8.3 ps
    eco:   hold TNS 0.0 ps, transition violations 28, capacitance violations 0
    [INFO RSZ-0038] Inserted 34 buffers in 28 nets.
    [INFO RSZ-0051] Resized 7 instances: 4 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 22 hold buffers.
    eco: wires removed from 67 changed nets
    eco: ECO database, extracted by the flow's rules
    eco:   slow  setup WNS    10.3 ps, hold WNS    33.9 ps
    eco:   fast  setup WNS   175.1 ps, hold WNS    11.7 ps
    eco:   hold TNS 0.0 ps, transition violations 0, capacitance violations 0
    eco moves: 462 added, 43 resized (10 of them moved), 0 moved, 0 removed
    eco moves: 505 changed cells, 2.81% of the base (at most 3%)

The second round's detailed routing went 733, 153, 153, 29 and 0 violations. Then ``make
eco-slice-views`` and ``signoff run signoff/ct_slice_eco.toml -j 6`` on the result:
**SIGNOFF FAIL, 29 passed**, failed only ``record`` ("runs/signoff.csv has no row for
ct_slice-eco"); lock, placement, grid, size, structure, equiv, design, crossings, frozen,
parasitics, electrical, corners, slack, lvs, exceptions, constrained, clocks, sdc, routing,
rtl, macros, power, bench, ir, coverage, gatesim, drc, mutants and goals passed. The same
command with ``--record`` (four threads) then wrote the row in ``runs/signoff.csv`` and ended
in **SIGNOFF PASS ct_slice-eco: 29 passed** (not applicable: antenna, rebuilt, levels, faults,
record).

===========================  ==============================  ===========================================
figure                       base (ECO limits)               after two rounds (sign-off)
===========================  ==============================  ===========================================
setup WNS, func SS           +2.8 ps (base limits)           +10.5 ps
hold WNS, 10 ps uncertainty  +12.8 ps SS, +3.5 ps FF (flow)  +33.9 ps SS, +11.7 ps FF
worst data slew              216 pins over 120 ps (flow)     115.7 ps at SS, no pin over 120 ps
cells changed                0                               505 (2.81% of 17,958)
placed cells, cell area      17,958                          18,420, 2,761.96 um2
IR drop, power               0.178%, 28.34 mW                0.179%, 28.35 mW
mutants                      29 of 30, 19 of 20              29 of 30, 19 of 20
===========================  ==============================  ===========================================

Own checks on this ECO slice (``make check-eco-limits-ct_slice check-slvt-ct_slice
check-hold-buffers-ct_slice`` and ``check-clock-slew-ct_slice.*`` with the ECO slice's files and
SDC on the command line): ECO limits pass (120 ps and 10 ps read back in both modes), SLVT 0%,
hold buffers 3.55% (1,345 cells, 98.1 um2, under 8%), clock slew passes at slow and fast in
both modes, and scan shift through the ECO slice's netlist passes.

Not run on this revision yet: flat timing with 10 ps (it needs the top's ECO), the top's round,
and ``make signoff`` calling the ECO. The change share is 2.81% against the 3% allowed.

Two rounds again, on the slice of make signoff of c86e4c4
---------------------------------------------------------

The same two rounds (``flow/scripts/eco.tcl`` of 668bafd, the slice's settings unchanged) ran
through ``make`` in a clone of 668bafd whose build folder held a copy of the routed slice of
make signoff of c86e4c4, whose recorded figures are those of the slices of f1a4c71, 28d4a17 and
668bafd. Eight threads, at the lowest priority beside make signoff of 668bafd, so its minutes
say nothing.

======================  =======================================  ==================================
figure                  round 1                                  round 2
======================  =======================================  ==================================
start (ECO limits)      setup +1.7 ps, hold +3.5 ps at FF,       setup -8.8 ps, hold +8.3 ps at FF,
                        216 pins over 120 ps                     24 pins over 120 ps
repair                  266 slew buffers on 182 nets, 18         35 slew buffers on 29 nets, 3
                        resized; 26 resized for setup; 144       resized; 5 resized for setup; 17
                        hold buffers                             hold buffers
estimate                setup +10.9 ps, hold +12.0 ps at FF,     setup +10.2 ps, hold +12.0 ps at
                        6 pins over 120 ps                       FF, no pin over 120 ps
routing                 3,760, 443, 313, 18, 1, 1 and 0          828, 164, 148, 15, 11, 11, 4, 4
                        violations                               and 0 violations
routed, flow            setup **-8.8 ps**, hold +8.3 ps at FF,   setup **+11.2 ps**, hold +11.8 ps
extraction              24 pins over 120 ps                      at FF, no pin over 120 ps
======================  =======================================  ==================================

``scripts/check_eco_moves.tcl``: 462 added, 41 resized (10 of them moved), 0 moved, 0 removed;
503 changed cells, 2.80% of 17,958 (ECO MOVES PASS). The first round again read about 20 ps
under its estimate, and the second closed it, as on the slice of f1a4c71 (505 cells, 2.81%).

``signoff run signoff/ct_slice_eco.toml -j 6`` on the result, with its own ``--out``, was
stopped 16 minutes in to free the cores for the end of the session. Before that these items
passed: lock, placement, size, structure, grid, design, frozen (ports, pins, pin order, outline,
clock tree and logic kept), parasitics, electrical (120 ps), corners, slack (10 ps of hold
uncertainty), lvs, equiv, macros, crossings, exceptions, constrained, clocks, sdc, routing, rtl
and bench. Not run to their end: coverage, power, ir, gatesim, drc, mutants and the rest. So it
is no sign-off; the ECO of this slice was signed off in full only as the section above records.

