Closure round on the routed top
===============================

The top of make signoff of 28d4a17 (``ct_signoff_28d4a17.rst``) missed setup by 28.65 ps on 22
endpoints and had 7 data pins over 160 ps, all left by the global-route repair, which works on
estimated wires. The flow now has a stage between detailed routing and the final report
(``close`` in ``flow/flow.mk``, ``make top-close``): the routed and filled database
(``5_3_fillcell.odb``) is extracted with the flow's rules (``flow/scripts/extract.tcl``) and
repaired by ``flow/scripts/eco.tcl`` with the base constraints and the routed slice's views
(transitions to a tenth under the limit, setup to 10 ps and hold to 5 ps of margin, flops, clock
gates and clock nets kept, unchanged cells locked), the changed nets are routed again, and the
result replaces ``5_route.odb``. The round reads ``5_3_fillcell.odb`` and never writes it.

The flow's extraction agrees with the sign-off command's: on the routed top of make signoff of
28d4a17 it read setup -28.7 ps (the command: -28.65 ps), and on the routed top of the clock-tree
trial 5 setup -144.0 ps and hold +3.6 ps at FF, as the command did.

Repair, new wires estimated
---------------------------

Each line is the round's own report after repair, before the changed nets are routed again, on
copies of routed databases (the round's repair part alone, ``eco.tcl`` up to its legalization,
for the last three).

===========================================  ==================  ===============  ============================================================
database and round                           setup SS            hold FF          changes; pins over the limit
===========================================  ==================  ===============  ============================================================
trial 5, commit 010f975                      -144.0 to -38.2 ps  +3.6 to +5.3 ps  58 resized, 3 buffers, 12 pin swaps, 2 hold buffers; 4 to 2
28d4a17's top, commit 010f975                -28.7 to +11.5 ps   +5.1 ps          65 resized (52 to LVT), 14 slew buffers, 4 pin swaps; 7 to 4
same, 55 ps margin into the slices           -62.0 to +11.5 ps   +5.1 ps          82 resized, 14 slew buffers; 7 to 4
same, margin, wires over 100 um split        -62.0 to +10.2 ps   +5.1 ps          48 buffers on 50 nets; 7 to 1 (``ring_out[27]``)
same, margin, split, port buffers (a5cd6d3)  -62.0 to +10.2 ps   +5.1 ps          as above, ``ring_out[27]``'s BUFx3 made a BUFx12f; 7 to 0
===========================================  ==================  ===============  ============================================================

The four pins that repair_design left were all output ports at the far end of a routed wire:
the round judges a net by its driver, and the port's slew comes from the wire behind it
(``scan_out[14]``: 146 um from a BUFx16f). Splitting wires over 100 um and strengthening a
buffer that still drives a port over the aim took them to none, by the round's estimate.

Routed round
------------

The round of commit 010f975 (no margin, no wire split, no port step) was routed on a copy of the
top of make signoff of 28d4a17 (twelve threads beside other work): 157 changed nets lost their
wires, and detailed routing went 1,692, 609, 593 and on to 0 violations in about 45 minutes, as
long as the first iterations of the top's own detailed routing. The final report and GDS were
written from it, and ``signoff run signoff/ct_top.toml --only
slack,electrical,clocks,routing,lvs,ir,levels`` read:

==========  ========================================  =========================================
item        make signoff of 28d4a17                   after the routed round (trial)
==========  ========================================  =========================================
setup SS    -28.65 ps, 22 endpoints, 298.2 ps in all  -31.5 ps, 7 endpoints, 133.9 ps in all
worst path  ``target[12]`` to ``read_data[4]``        ``u_registers/address[2]`` to
                                                      ``u_response_fifo/g_entry[2].value[10]``
hold        +5.3 ps FF, +18.7 ps SS                   +5.3 ps FF, +16.2 ps SS
data slew   7 pins over 160 ps at SS                  4, ``scan_out[14]`` at 193.1 ps the worst
clocks      pass (48.6 ps)                            pass (49.3 ps)
routing     pass                                      pass
LVS         pass                                      pass
IR          pass                                      pass
levels      pass                                      not judged (no slice run beside the copy)
==========  ========================================  =========================================

The round's own extraction read the same -31.5 ps. It took the table reads out (the worst of
them now -10.4 ps) but its repair had estimated +11.5 ps: the nets that the repair adds or
changes are timed with no wire (OpenROAD warns EST-0027), and one of its slew buffers, a BUFx2
(``u_response_fifo/wire18664``) on 13.8 fF of routed wire at 94 ps of slew, now sits in the
response FIFO's path. The round's routed result is therefore read again by a second round on
its own extraction (47d7947), which writes its start unchanged when every limit is met, as the
ECO revision's rounds do. Giving the changed nets placement estimates instead
(``estimate_parasitics -placement`` before the SPEF) stopped ``repair_timing`` with GRT-0703 on
that database, and was not kept.

Second round, routed
--------------------

A second round of 47d7947 (the 55 ps margin into the slices, wires over 100 um split, port
buffers strengthened) ran on the routed first round above, with that round's own extraction,
at twelve threads. It started at -48.0 ps (the margin included) with 4 pins over 160 ps, split
34 long wires with 35 buffers, made ``ring_out[27]``'s BUFx3 a BUFx12f, resized 23 cells and
estimated +11.8 ps with no pin over the limit. 81 nets were routed again (1,427, 323 and on to
0 violations, about 50 minutes). Its own extraction then read:

=================  ==================================================================
figure             after the second round
=================  ==================================================================
setup SS           -139.9 ps (margin into the slices included), worst
                   ``u_registers/address[2]`` to ``u_response_fifo/g_entry[2].value[15]``
hold FF            +5.3 ps
pins over 160 ps   5: ``u_response_fifo/place10127/A`` 232.7 ps,
                   ``u_response_fifo/wire18679/Y`` 175.0 ps and three up to 165.5 ps
=================  ==================================================================

The own flat-timing check on that database with the slices of make signoff of 28d4a17 read, at
slow/func, setup -139.9 ps on the same path (TNS -2,471.1 ps) and hold +12.9 ps; across a
slice boundary the worst setup is now +7.1 ps (``u_registers/oc_set[1]`` into ``u_slice3``'s
overflow bits), where make signoff of 28d4a17 read -47.7 ps: with the margin the repair took
the paths into the slices past their flat gap. At fast/func hold is +5.5 ps. The sign-off
command's slack and electrical items on it were open as well (``signoff run --only
slack,electrical,clocks,routing,lvs,levels``).

Both new buffers on the worst path (``u_registers/wire18701`` and
``u_response_fifo/wire18679``) came from the second round's ``repair_design``, which found 34 long
wires and put in 35 buffers; they are BUFx2s in LVT: the round chose the smallest buffer for nets
that it timed with no wire, and routed, ``wire18679`` drives 25.8 fF at 131 ps and its load
sees 232.7 ps. The split is therefore taken out of the closure again (``CLOSE_MAX_WIRE_LENGTH``
empty); the scan-out ports that it was to mend stay open. Until the rounds time the nets they
add with their wires (placement estimates for those nets stopped ``repair_timing`` with
GRT-0703, see above), a repair on the routed database can insert buffers that its own estimate
cannot judge, and the closure stage is not shown to close the top.

Estimates from the global routes (probe, not kept)
---------------------------------------------------

Two more runs of the round's repair part alone on the top of make signoff of 28d4a17 (margin
in, no wire split) estimated the nets that the repair adds or changes from the incremental
global routes (``estimate_parasitics -global_routing`` after ``global_route
-start_incremental``, the SPEF read again for every other net). That ran without GRT-0703.
After the timing repair it read setup +10.4 ps but 35 pins over 160 ps (``u_slice0/lu_key[93]``
at 592 ps the worst), where the estimate without wires had read none; a second
``repair_design`` after the timing repair left 2 (the ``scan_out[14]`` and ``scan_out[13]``
ports, already behind BUFx16f) and setup at -15.9 ps. So the timing repair's own moves leave
slews that only wire estimates show, and one pass of repair does not reach a positive margin
on that top. Neither probe was routed, and ``eco.tcl`` keeps its SPEF-only timing for now.

The same probes showed that the port step took a BUFx16f port driver down to a BUFx12f, the
strongest that it then named; it now names BUFx16f.

Size-only rounds and port wires (commits 97b066b and cd8a0ea)
-------------------------------------------------------------

Three probes on the same top of make signoff of 28d4a17 (routed slices of that run; repair
part only, not routed) led to the flow of 97b066b and cd8a0ea.

*Size-only closure.* With ``ECO_SIZE_ONLY`` (now ``CLOSE_SIZE_ONLY := 1``) the round's setup
repair resizes, swaps pins and changes threshold voltage but adds no buffer and removes none,
and its slew step makes each driver of a pin over the aim (144 ps) the weakest stronger cell of
the same function and threshold voltage that brings the pin under the aim, by the timer's own
reading after each swap. Every net then keeps the extracted wire that it is timed on; only hold
repair still adds cells. On the flow's extraction of that top, timed with the 55 ps margin into
the slices, it read:

======================  ==========================  ===============================
figure                  start (margin included)     after the size-only repair
======================  ==========================  ===============================
setup SS                -62.0 ps                    +11.5 ps (82 cells resized,
                                                    5 pin swaps, no buffer)
hold FF                 +5.1 ps                     +5.1 ps (no hold miss to repair)
pins over 160 ps        7                           2: ``scan_out[14]`` 189.2 ps and
                                                    ``scan_out[13]`` 177.4 ps behind
                                                    BUFx24 (wire-limited)
pins over 144 ps        27                          20 drivers made stronger, 19 to one
                                                    size up (BUFx2 to BUFx3 and the like)
======================  ==========================  ===============================

The timer's own cell equivalence (``sta::make_equiv_cells``) crashed that session (signal 11),
so the stronger cells are found by the kit's names (FUNCTIONxSTRENGTH, same threshold voltage).
The port step now takes the strongest buffer of the library, BUFx24, where it had named BUFx16f
and took the slew step's BUFx24 back down.

*Output port wires at global routing.* At the end of global routing of that run, 16 output
ports read over 160 ps on the global routes (``scan_out[13]`` 315.3 ps, ``lk_ready``
200.1 ps), while ``repair_design`` had reported none: it does not buffer a net for an output
port's slew, and its own wire model lets a BUFx16f drive 203 um. ``flow/scripts/port_wires.tcl``
(``PORT_SLEW_AIM = 120``, ``PORT_MAX_WIRE_LENGTH = 70``) splits only the nets that drive an
output port over the aim, with every other net held by dont_touch for that call: on that
database 21 nets, 30 buffers, and 19 of the 21 ports under 120 ps (``scan_out[13]`` at
102.6 ps); setup fell from -27.2 to -50.7 ps (``scan_out[15]``, whose budget is tight), and a
timing repair after it took setup back to -3.9 ps with the ports still under the aim. The flow
therefore splits the port wires before the global-route timing repair and once more after the
second slew repair.

*Setup margin at global routing.* A trial of the top of d9cca93 (30 ps setup margin,
``SETUP_SLACK_MARGIN``) on the slices of make signoff of 28d4a17, with the port wires, repaired
setup at global routing to +30.0 ps, but the stage ended at -23.0 ps on its global routes
(``u_table_writer/read_data[4]``; ``u_backend_table/br_backend[1]`` -17.0 ps): the second slew
repair put three wire buffers on the table read after timing repair. Timing is therefore
repaired once more at the end of the stage (``GRT_REPAIR_TIMING_AGAIN``, cd8a0ea).

*Repairs legalized and routed inside the stage.* A second trial of that global routing, with
the timing printed at each step, read +30.0 ps after the first timing repair, +12.6 ps after
the second slew repair, +30.2 ps after the last timing repair, and -23.0 ps at the end of the
stage, once the stage had legalized the repairs' cells and routed their nets
(``detailed_placement``, ``global_route -end_incremental``; 13.2 um the largest move). A fresh
session on the written database read the same -23.0 ps. So the global-route repair judges its
own changes before they are legalized and routed, and the stage's last slack is not what it
reports. With ``GRT_LEGALIZED_ROUNDS = 3`` the wrapper legalizes and routes the repairs itself,
times them on those routes and repairs again until setup holds: on the same trial round 1 read
-23.0 ps, round 2 +29.9 ps, and the stage ended at +29.9 ps. This came after the start of the
make signoff run of cd8a0ea, which therefore has the -23.0 ps ending.

Clock wires routed again (commit ea0d1b2)
-----------------------------------------

*The stuck routing.* In the closure round taken on in the build folder of make signoff of
cd8a0ea (``runs/ct_signoff_cd8a0ea.rst``), the third detailed routing reached 600 violations in its
fourth iteration and stayed there for the remaining 62 of its 65: 597 metal spacings and 3
shorts (231 on M1, 362 on M2, 4 on M3, 3 on M6). 592 of the 600 involve a
clock net, and 524 are between a net and VDD or VSS, at clock pins all over the die (the
result FIFO's entry clocks near x = 112 to 122 um, ``clknet_south_clk``, the delay line's stage
clocks, the north columns); the other eight are on data nets, two of them the scan enable's. The round had kept every clock net's routed wire and held
the clock nets by dont_touch through routing; the top's own detailed routing, which routed the
same nets from their guides, had ended at 0. The changed data nets themselves reached the router
without wires (the round's log: ``wires removed from 0 changed nets``), and the router's own
pin access and guides were those of the base routing (356,787 guides against 356,800).

*The change.* With ``ECO_REROUTE_CLOCKS`` set, the round clears the clock nets' dont_touch after
legalization and removes their wires, so that they are routed again from their guides with their
non-default rules; the clock tree's cells, places and sinks do not change. The top's closure
sets it (``CLOSE_REROUTE_CLOCKS``, ``flow/flow.mk``), as do the top's ECO rounds.

*Trial.* The round of ea0d1b2 (size-only, the closure's margins) on a copy of that run's routed
and filled top (``5_3_fillcell.odb``, before any closure), six threads beside other work, 89
minutes in all:

======================  ===================================================================
step                    result
======================  ===================================================================
repair (estimated)      setup -16.3 to +11.7 ps at SS, hold +2.9 to +5.7 ps at FF, no slew
                        pin, as in the round of cd8a0ea
clock wires             removed from 1,082 clock nets
detailed routing        DRT-1231 once on the scan enable's net (``net14220``, routed again);
                        then 4,238, 117, 52, 1, 1 and 0 violations
flow extraction         setup -0.8 ps at SS (flow constraints, with the 55 ps margin into the
                        slices), hold +4.7 ps at FF, no transition or capacitance violation
======================  ===================================================================

Not judged by the sign-off command, and not part of a ``make signoff`` run.

*Sign-off subset on the trial.* The trial's database was finished (final report and GDS, ORFS
``do-finish do-gds``) in that build folder, and ``signoff run signoff/ct_top.toml -j 6 --only
slack,electrical,clocks,routing`` gave SIGNOFF FAIL with three of the four passing; the other
items were not run, and this is not part of a ``make signoff`` run:

===========  ===================================================================================
item         result
===========  ===================================================================================
slack        **fail**, 35 of 36: setup -0.844 ps at SS in func, one of 19,372 endpoints
             (``u_registers/address[0]`` to ``u_response_fifo/g_entry[1].value[9]``; +1.456 ps
             on the same top with the clock wires kept); hold +5.245 ps at FF, +15.5 ps at TT,
             +32.9 ps at SS
electrical   pass, 13 of 13: no pin over 160 ps, no capacitance violation
clocks       pass, 16 of 16: clock-pin slew 47.1 ps, port skew 22.0 ps
routing      pass, 6 of 6 (the command's note: nets with a non-default rule were held to the
             LEF's spacing, not to that rule's)
===========  ===================================================================================

So the rerouted clocks route clean and keep the clock check, and the flow's extraction reads
the sign-off slack (-0.8 against -0.844 ps), but the round's setup estimate was 12.5 ps above
the routed result. The closure's setup margin is therefore 25 ps (9a04196): on the routed top of
make signoff of 9724ae8 the size-only repair then estimated +25.1 ps with 26 cells resized,
against +12.3 ps with 12 at the old 10 ps (repair only, not routed). The second round, which
repairs on the first round's own extraction, stays as the fallback.
