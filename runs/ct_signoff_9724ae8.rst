make signoff of 9724ae8 (stopped in the top's closure stage)
============================================================

A clean clone of commit 9724ae8 (the flow of cd8a0ea plus the global-route repairs legalized,
routed and repaired again inside the stage, ``GRT_LEGALIZED_ROUNDS = 3``, and the closure
round's DRT-1231 parsing and routing-violation check) was built with an empty ``build/`` by
``make -j3 signoff SIGNOFF_ECO=0``, as one command under ``env -i`` with only ``PATH``, an empty
``HOME`` and ``PYTHON_EXE``. Eight threads an ORFS run except the top's detailed routing and
closure (twelve). Probe runs on older build folders ran beside it for most of its time, so its
durations are longer than the flow's own.

The run was **stopped by hand after 197 minutes**, in the second iteration of the detailed
routing of the top's first closure round, because that routing was repeating the stuck pattern
of the round of cd8a0ea (826, 615, then 611 violations at 80% of the second iteration, where
the round of cd8a0ea went 1,062, 600 and stayed at 600 for 62 iterations; ``ct_top_closure.rst``,
*Clock wires routed again*). Its violation report, written only at the end, was not read. Left
to run, the round would have failed on the routing-violation check that 1f3922e added. **The run
is not a sign-off of the top.**

Timeline
--------

=====================================================  ======================
step                                                   minutes from the start
=====================================================  ======================
slice synthesized, placed, tree built, global route    0 to 10
slice detailed route                                   10 to 71
slice finish and views; slice sign-off run             71 to 107
top synthesized, placed, tree built                    11 to 35
top global route (two legalized rounds)                35 to 57
top detailed route (12,646 violations, then 1,453,     57 to 140
1,067, 34, 2, 2 and 0; 17.6 GB peak)
top extraction and closure round 1 (repair)            140 to 156
closure round 1, detailed routing, stopped by hand     156 to 197
=====================================================  ======================

Slice
-----

**SIGNOFF PASS**, 28 passed (not applicable: frozen, antenna, rebuilt, levels, faults, record),
as in make signoff of 28d4a17 and of cd8a0ea; nothing that the slice reads changed.

Routed top before closure
-------------------------

Not judged by the sign-off command. The flow's own extraction of the routed and filled top
(``5_3_fillcell.spef``) timed with the sign-off constraints of ``func`` (``SIGNOFF_MODE=func``)
in a separate OpenROAD session:

====================  ==========================================================================
figure                routed top of 9724ae8, flow extraction
====================  ==========================================================================
setup SS              +4.3 ps, TNS 0 (``u_response_fifo/g_entry[1].value[9]``; cd8a0ea:
                      -16.3 ps, TNS -46.0 ps)
hold                  +1.0 ps at FF, +24.8 ps at SS
transition            one pin over 160 ps: ``u_registers/_2742_/A2`` at 162.4 ps (cd8a0ea: none)
capacitance           no violation
global route          overflow 0
====================  ==========================================================================

The global-route stage ended at +29.9 ps after its second legalized round (-23.0 ps after the
first), as on the trial of 22258eb. The one slew pin started the closure round, which made its
driver (``u_registers/place11538``) a BUFx3, resized one cell for setup, swapped three pins and
added one hold buffer, and estimated setup +12.3 ps and hold +6.4 ps at FF with no pin over the
limit (flow constraints). Its routing was then stopped as above.

What follows
------------

Commit ea0d1b2 routes the clock nets again from their guides in the top's closure and ECO
rounds; on a copy of the routed top of cd8a0ea that round routed clean (``ct_top_closure.rst``).
The next ``make signoff`` runs with it.

Not run
-------

The top's final report, views and sign-off run, the own checks (they wait for both levels'
views), the ECO revision, ``signoff run --release``.
