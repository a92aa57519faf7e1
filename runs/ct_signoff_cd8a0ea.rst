make signoff of cd8a0ea (stopped in the top's closure stage)
============================================================

A clean clone of commit cd8a0ea (the flow of 28d4a17 plus a 30 ps setup margin at the top's tree
and global-route repairs, the output-port wire split, a timing repair after the global-route
slew repairs, size-only closure rounds, and no ``signoff/pending`` rows) was built with an empty
``build/`` by ``make -j3 signoff SIGNOFF_ECO=0``, as one command under ``env -i`` with only
``PATH``, an empty ``HOME`` and ``PYTHON_EXE``. Eight threads an ORFS run except the top's
detailed routing and closure (twelve).

It stopped after 131 minutes (06:23 to 08:35 by the machine's clock), in the first closure round
on the routed top: the router stopped with DRT-1231 (``Pin
u_result_fifo/g_entry\[2\].value\[14\]$_DFF_P_/SE does not have access point``), and
``flow/scripts/eco.tcl`` did not recognise that wording, so it gave up instead of routing the
pin's net again. **The run is not a sign-off of the top**, and the one uninterrupted ``make
signoff`` that the closure needs is still to be run.

Timeline
--------

=====================================================  ======================
step                                                   minutes from the start
=====================================================  ======================
slice synthesized, placed, tree built, global route    0 to 12
slice detailed route                                   12 to 77
slice finish and views; slice sign-off run             77 to 98
top synthesized, placed, tree built                    12 to 39
top global route (with the new repairs)                39 to 59
top detailed route (12,449 violations, then 1,417,     59 to 124
1,102, 41, 3, 3 and 0; 18.2 GB peak)
top extraction and closure round 1 until DRT-1231      124 to 131
=====================================================  ======================

Slice
-----

**SIGNOFF PASS**, 28 passed, with the figures of make signoff of 28d4a17 (setup +2.8 ps, hold
+9.4 ps at FF; ``runs/ct_signoff_28d4a17.rst``): the slice's final netlist and DEF are byte for
byte those of that run, since nothing that the slice reads changed (the new global-route steps
are switched on for the top only).

Routed top before closure
-------------------------

Not judged by the sign-off command (the run stopped before the top's final stage). The flow's
own extraction of the routed and filled top (``5_3_fillcell.spef``), which read the same setup
as the sign-off command on the top of 28d4a17 (-28.7 against -28.65 ps), timed with the
sign-off constraints of ``func`` (``SIGNOFF_MODE=func``, so without the flow's margin into the
slices) in a separate OpenROAD session:

====================  ==========================================================================
figure                routed top of cd8a0ea, flow extraction
====================  ==========================================================================
setup SS              -16.3 ps, TNS -46.0 ps, worst ``u_table_writer/target[12]`` to
                      ``u_table_writer/read_data[4]`` (28d4a17: -28.65 ps, TNS -298.2 ps)
hold                  +1.0 ps at FF, +25.5 ps at SS
transition            no pin over 160 ps (28d4a17: 7, up to 193.1 ps on ``scan_out[14]``)
capacitance           no violation
====================  ==========================================================================

The port wires did what they were set for: at global routing 20 output port nets were over the
120 ps aim, 24 buffers went in, and the routed top has no pin over the limit. Setup is short on
the path where the global-route stage itself had ended: its last timing repair read +30.2 ps, but
the stage legalized and routed the repairs afterwards and ended at -23.0 ps, as a trial of the
same flow showed (``runs/ct_top_closure.rst``, *Repairs legalized and routed inside the stage*).
Commit 22258eb repairs again inside the stage on the legalized and routed repairs (+29.9 ps at
the end of the stage on that trial); it came after this run had started.

Closure round 1
---------------

On the flow's extraction, with the flow's constraints (margin into the slices included), the
round started at setup -16.3 ps and hold +2.9 ps at FF with no slew violation. Of the 24 pins
over the 144 ps aim, the size-only slew step made 10 drivers stronger; one pin is driven by slice
0, one by an OA21x2 that has no stronger form, four it could not find by name (instances under
the table SRAMs' hierarchy, whose names the database holds with escaped brackets; fixed in
3b2d574), and the rest shared a driver with a pin already handled. Setup repair then resized
24 cells (10 up, 14 to a faster threshold voltage) and swapped 3 pins, hold repair added one
buffer, and the round estimated setup +11.7 ps and hold +5.7 ps at FF with no pin over the
limit. The router then stopped with the
DRT-1231 above. ``eco.tcl`` reads that wording since 9c79f85 and finds the instance by the
bracket-escaped name that the router prints since 9f7917d. With those two files the same build
folder was taken on by ``make -j3 signoff SIGNOFF_ECO=0`` twice more (the first of these still
missed the escaped name), which rebuilt only the closure stage and what follows it; that is not
a clean run, and its figures below are the closure round's, not a sign-off.

In the last of them the round's repair was the same as above. Its routing stopped with DRT-1231
on ``net14220`` (the scan enable of ``u_result_fifo/g_entry[2].value[14]``), whose wires the round
removed, then on the net of ``u_dispatch/_0183_``, likewise, and the third routing ran to the end
(about 80 minutes for the three) but **left 600 violations**: 597 metal spacing and 3 shorts,
592 of them on clock nets and most against the supply rails on M1 and M2 (the first ones
reported are the result FIFO's entry clock nets, ``clknet_0_...entry_clk``, around x 112 to
121 um, y 18 to 26 um), unchanged over the last 62 iterations. The round did not
check the count and went on to fill and extraction, which read setup +1.5 ps at SS, hold +5.6 ps
at FF and no pin over the limit (flow constraints, margin into the slices included). A round now
fails when its routing leaves any violation (1f3922e; it reads 600 on that report). The report
was read in full later (``ct_top_closure.rst``, *Clock wires routed again*): the violations sit
at clock pins all over the die on the clock nets whose routed wires the round kept, and the
round with those nets routed again from their guides routed clean.

Sign-off subset on the closed top
---------------------------------

On that build's final top (the closure round's database, 6_final of the taken-on build, not a
clean run) ``signoff run signoff/ct_top.toml -j 4 --only slack,electrical,clocks --out
build/signoff/c4_subset`` gave SIGNOFF PARTIAL with all three **passing**:

===========  ===================================================================================
item         result
===========  ===================================================================================
slack        pass, 36 of 36: setup +1.456 ps at SS in func (``u_registers/address[0]`` to
             ``u_response_fifo/g_entry[1].value[9]``), +156.0 ps at TT, +213.8 ps at FF; hold
             +6.158 ps at FF (``lk_data[35]`` into the dispatch's input buffer), +33.7 ps at SS;
             shift passes
electrical   pass, 13 of 13: no pin over 160 ps, no capacitance violation
clocks       pass, 16 of 16: clock-pin slew 48.5 ps at TT, port skew 22.0 ps at SS (bound 47.2)
===========  ===================================================================================

Routing, DRC and the other items were not run on it; its detailed routing had left the 600
violations above, so the routing and DRC items would not pass on that database.

Not run
-------

The top's final report, views and sign-off run, the own checks (they wait for both levels'
views), the ECO revision, ``signoff run --release``.
