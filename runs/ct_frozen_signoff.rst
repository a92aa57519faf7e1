make signoff on the frozen RTL
==============================

A clean clone of commit f1a4c71 (RTL of the freeze at 2f13b11) was built with an empty
``build/`` by ``make -j3 signoff``, as one uninterrupted command under ``env -i`` with only
``PATH``, an empty ``HOME`` and ``PYTHON_EXE``, in a checkout that the lock item could compare.
Eight threads an ORFS run, eight for the slice's sign-off run and twelve for the top's. It took
260 minutes (15,589 s) and ended with ``signoff: ct_top failed`` and ``signoff: own-checks
failed``. Other jobs shared the machine for most of the run (an ECO round on four threads, and
a routed trial top on eight for the first 80 minutes).

Timeline
--------

=====================================================  ======================
step                                                   minutes from the start
=====================================================  ======================
slice global route, early views written                18
top synthesized, placed, tree built, global route      21, 66, 83, 107
slice detailed route (86 min, 13.4 GB), finish, views  104, 106, 107
slice sign-off run done                                124
top detailed route (101 min, 17.5 GB), finish, views   208, 217, 218
top sign-off run (41 min), own checks beside it        218 to 260
=====================================================  ======================

Slice
-----

Global routing now repairs slews again after timing repair: 67 pins were over the limit after
setup and hold repair and none after the second pass (``grt_pre: 0 slew and 0 capacitance
violations after the second slew repair``). The tree stage repaired hold to 16 ps with 1,117
buffers. Detailed routing went 7,275, 1,449, 1,008, 58, 26, 19, 8, 1, 1 and 0 violations.

The sign-off run ended in **SIGNOFF FAIL**, 27 passed, on one item: electrical passed every
limit but failed its pending row ``ct_slice:electrical``, which had nothing left under it. The
row is removed (6097746), and ``signoff run signoff/ct_slice.toml`` on the same build then gave
**SIGNOFF PASS**, 28 passed, run from a worktree at 2660452, where the lock item is not
applicable (no lock beside it) and the RTL differs from f1a4c71 only in assertion support with
the same netlist (``runs/ct_reset_check_cleanup.rst``).

=======================  ===========================================================
item                     figure
=======================  ===========================================================
setup, func SS           +2.8 ps (``oc_set[2]`` to ``u_overflow/mark[133]``)
hold, FF                 +9.4 ps (``br_backend[2]`` into the pending table); SS +16.9 ps
data slew                no pin over 160 ps at any corner
clocks                   latency 267 ps at SS, port skew 27.5 ps, clock-pin slew 21.4 ps at TT
IR drop                  0.178% VDD, 0.120% VSS (limit 0.5%)
power                    28.34 mW on the workload at TT
cells                    17,958 placed, 2,725.6 um2 of cells and taps, 54.15% with the SRAMs
mutants, coverage        29 of 30, 19 of 20; lines 100%, branches 99.29%
DRC, LVS, routing        pass
=======================  ===========================================================

Top
---

The tree stage fed the slices' clock pins at 278 to 306 ps against a 310 ps aim, and left
setup at -2.8 ps (placement parasitics) with 1,164 hold buffers. Global routing's setup repair
stopped at its 400 iterations with -31.5 ps on 14 endpoints, and its second slew pass left 23 of
87 pins over the limit. Detailed routing went 13,139, 1,777, 1,172, 40, 8, 7, 7 and 0
violations.

The sign-off run ended in **SIGNOFF FAIL**, 23 passed:

===========  ===================================================================================
item         result
===========  ===================================================================================
slack        setup -37.1 ps at SS in func, 25 of 19,372 endpoints (443.1 ps in all); hold +0.4 ps
             at FF (``lk_data[44]``); shift passes
clocks       clock-pin slew 209.7 ps at TT on 36 of 5,828 pins; port skew passes (20.1 ps)
electrical   21 pins over 160 ps at SS, 18 at TT and FF, all of them those clock pins
crossings    ``test_mode`` into ``u_dispatch.u_install_gate``, a clock gate added with the install
             command and missing from the crossing's list (listed in baf2308; ``--only crossings``
             on this build then passes)
ir           1.58% on VDD and 1.98% on VSS, within 2.5%; the item failed on its pending row, which
             had nothing left under it
levels       the slice's run of the same build said FAIL (its stale row above)
passed       DRC (0 violations), LVS, routing, equivalence, RTL, gate-level simulation, bench,
             coverage (100% lines, 99.68% branches), mutants (28 of 30, 20 of 20), power
             (153.0 mW on the workload at TT), sdc, constrained, exceptions, macros, grid
===========  ===================================================================================

The worst setup paths run inside the north strip, from the register block's address into the
response FIFO's entries (``u_registers/address[6]`` to ``u_response_fifo/g_entry[2].value[9]``,
-37.1 ps) and from the table writer's target into its SRAM write data (-35.1 ps). The launching
register is clocked at 611 ps (late) and the capturing one at 481 ps (early) at SS, about 75 ps
apart before the derates: they hang on different columns of the north strip's tree (``clkbuf_north_clk_4`` and
``clkbuf_north_clk_5``), and the tree builder builds each column's net on its own without
balancing one against another, so a dense column comes out deeper. The same shows
in the flat timing below. The fix belongs in the tree stage: balance the columns' latencies
after the tree is built.

The 36 clock pins at 210 ps are the registers of the north strip's middle column between the
table banks (the table writer's ``sram_wdata`` and the backend table's ``read_word`` and
``br_backend``), on one leaf net (``clknet_3_6__leaf_clknet_north_clk_3``, 13 registers over
40 x 21 um) driven by a BUFx12 at the column's west edge. The clock slews of this run were not
measured before routing, so whether the routed wire through the table channel or the tree
itself gives the slew is still to be read.

Own checks
----------

``make -k final-floorplan checks four-state scan-shift checks-selftest sims-selftest`` on the
routed layouts:

==================  ==============================================================================
check               result
==================  ==============================================================================
floorplan           pass at both levels
utilization         pass, 54.15% (2,780.6 um2 of cells and taps, 5,617.9 um2 of SRAMs)
outline             pass, 412.128 x 316.44 um (1.3024:1), channels 11.664 um
SLVT share          pass, 0% at both levels
hold buffers        pass, 3.16% of the slice's cell area (1,183 cells), 2.03% of the top's (1,323)
pin order           pass
clock slew          slice passes at both corners and modes; top fails, 69 pins at slow and 44 at
                    fast, worst ``u_table_writer/sram_wdata[28]`` at 212.3 ps
flat timing         fails at slow/func (setup -37.1 ps, TNS -443.1 ps, the top's own paths) and
                    fast/func (hold -2.6 ps); passes in shift; across a slice boundary the worst
                    setup is +2.4 ps (``u_registers/oc_set[0]`` into ``u_slice0``'s overflow
                    bits) and the worst hold +9.4 ps (``u_slice2``'s ``bq_valid`` into a table
                    SRAM's address)
four-state          pass at both levels, three seeds each
scan shift          pass on the routed netlists of both levels
self-tests          every bad case rejected (18 cases), the small scan netlists pass
==================  ==============================================================================

Not run in this pass: the ECO revision (``make signoff`` does not yet call ``make eco``) and
``signoff run --release``.

