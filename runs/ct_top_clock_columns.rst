Top clock tree: columns around the table SRAMs, column balance, gates beside their registers
=============================================================================================

The top of make signoff of f1a4c71 (``runs/ct_frozen_signoff.rst``) failed the clock checks
(36 register clock pins at 210 ps at TT, 69 clock-tree pins over 60 ps at the slow corner) and
setup (-37.1 ps at SS). This record gives the causes read from that build and the trials of the
changes, each on a copy of that build's placed top (same RTL, same placement, same slice views).

Figures marked *probe* were read by one script on every database in the same way: the stage's
database loaded on its own in the ORFS environment, parasitics from its global routes, slow
corner, worst of rise and fall. They are not sign-off figures.

Causes
------

Middle column of the north strip
  The leaf net ``clknet_3_6__leaf_clknet_north_clk_3`` had its BUFx12 at (165.8, 261.6) in the
  gap between the first two table SRAMs and its 12 registers (table writer ``sram_wdata``,
  backend table ``read_word`` and ``br_backend``) at x 202 to 205, in the next gap. The routed
  wire ran down under the SRAM to y = 225 and back up, on M2 and M3: 5.5 kOhm and 25 fF. Its
  registers read 60 ps at the tree stage (placement parasitics), 250 ps on global routes and
  212 ps routed. The column boundaries of the north strip were the slices' middles and the
  channels' middles (154.4 um and 206.1 um), which fall inside the second SRAM (167.8 to
  201.1 um) and inside the gap between the second and third (201.1 to 211.1 um): each of the
  two middle columns straddled an SRAM, and each tree drove part of its sinks round it.

Clock wires on the lower metals
  18 of the 31 mm of routed clock wire were on M2 and M3, although ``MIN_CLK_ROUTING_LAYER`` is
  M4: the global router keeps that range for clock nets without register pins only, and routes
  leaf nets on the signal layers. The tree stage estimates clock wires on M5, so leaf nets read
  faster there than once routed, by different amounts in different columns.

Columns not balanced against each other
  Each column buffer carries a tree of its own, and the routed mean arrivals of the columns'
  registers (probe on the routed database with its SPEF) were 553 ps (north column 5), 595 ps
  (north column 4, registers from 555 to 648 ps), 612 ps (north column 3) and 570 to 576 ps in
  the south strip, with the middle channel's 26 registers at 640 ps. The worst setup path
  (``u_registers/address[6]`` to ``u_response_fifo/g_entry[2].value[9]``) was launched in
  north column 4 at 611 ps and captured in north column 5 at 481 ps (with derates).

Clock gates moved away from their registers
  After the first change, the remaining clock pins over 60 ps on global routes (probe) were the
  inputs of the roots of gated trees: the counters' gates, whose registers stand in the middle
  channel, had been moved to the south strip (16 to 36 um from the root, up to 130 ps), and the
  response FIFO's gates, whose registers' box has its middle over a slice's north-east corner,
  to the north strip (20 um, up to 74 ps). The middle channel's registers all hung on one
  buffer at the channel's foot, with a tree 170 um tall (one net of 15 loads at 70 ps).

Changes
-------

* ``flow/ct_top/clock_trunk.tcl``: within the span of a strip's macros the column boundaries
  are the macros' middles, so that each gap and the band below it make one column; a channel's
  sinks in its lower half hang on a buffer below the lowest of them (fed from the south strip),
  those in its upper half on one above the highest (fed from the north strip); a clock gate
  whose registers' middle falls on a slice goes to the nearest strip or channel, and one whose
  middle is in a channel stays there.
* ``flow/scripts/column_balance.tcl``, called from ``cts_post.tcl`` after the long clock wires
  are split: each column whose registers' mean arrival lies more than half a buffer below the
  latest column's gets BUFx12 buffers at its input (13 columns, 18 buffers in the trial).
* Flow stage keys now include the top's ``clock_trunk.tcl`` (tree stage) and
  ``table_region.tcl`` (global placement), which they had missed.

Tried and not kept: levelling the columns again on the global routes, inside the global-route
stage before its timing repair. With the buffers added after ``global_route -start_incremental``
the stage's ``repair_timing`` stopped on EST-0104 (inconsistent parasitics state); added before
it, with ``detailed_placement`` in between, the detailed placer crashed in the global router's
callback (``GlobalRouter::addDirtyNet``); a full ``global_route`` after the edit left routes
missing to moved pins (EST-0026) and ended in EST-0104 too. On the trial's global routes the
columns' means spread over 40 ps (570 to 610 ps) after the tree stage's balance.

Trials
------

Each on the placed top of make signoff of f1a4c71, tree stage and global route only.

==========================================  ============  ============  ============  ============
figure at global route                      f1a4c71       trial 1       trial 4       trial 5
==========================================  ============  ============  ============  ============
clock-tree pins over 60 ps (probe)          69            17            4             0
worst clock-tree pin (probe)                254.7 ps      74.3 ps       74.0 ps       under 60 ps
setup WNS at the end of the stage's repair  -31.5 ps      -28.8 ps      -0.6 ps       -39.5 ps
setup WNS (probe)                           -63.2 ps      -53.8 ps      -54.5 ps      -107.1 ps
setup TNS (probe)                           -567.1 ps     -360.9 ps     -585.1 ps     -344.1 ps
hold WNS (probe)                            +10.0 ps      +10.0 ps      +11.3 ps      +14.6 ps
==========================================  ============  ============  ============  ============

Trial 1: columns around the SRAMs and the tree stage's balance. Trial 4: with the channel's
foot and head buffers and the gates kept in channels (tree stage of trial 3, whose global
route was stopped by the balance there), hold repaired to 15 ps at global route. Trial 5: the
committed scripts, with gates moved to the nearest strip or channel and hold repaired to 15 ps
at both stages. The stage's own repair reports its last estimate; the probe reads the written
database after the hold repair and the second slew repair, so the two differ.

The clock slews are closed on global routes in trial 5. Setup is not: the worst path moved
with each trial between the same two families, and trial 5's is the worst of the four.

The setup paths left on global routes are the table reads into the table writer's
``read_data``. In trial 4, ``u_table_writer/target[12]`` to ``read_data[1]`` (-54.5 ps,
probe) has 917 ps of data path, through the backend table's word select with 88 loads behind
two BUFx16f, and is launched in north column 4 at 600 ps and captured in north column 5 at
533 ps. In trial 5, ``u_table_writer/active_bank`` to ``read_data[1]`` (-107.1 ps, probe) is
launched in south column 3 at 543 ps and captured in north column 5 at 474 ps, with 941 ps of
data path from the south strip up the middle channel to the table and back.

The columns themselves are level on global routes: their registers' mean arrivals (probe, late
derate) lie between 534 and 563 ps, and north column 5 spans 530 to 542 ps. The 69 ps between
launch and capture on that path are mostly the derates: the launch is clocked through the south
strip and the capture through the trunk, so the two clock paths part at the root buffer, and
5% late on the launch and 5% early on the capture over some 500 ps each cost about 50 ps, of
which the reconvergence credit gives back 8.6 ps. A path between the strips pays this on every
trial; a path inside one column does not. So the table reads fail because their launching
registers (``active_bank`` in the south strip, ``target`` in another column) stand away from
the table they select in, not because of the columns' balance.

Estimate of the tree stage against global routes (probe, trial 5, columns' mean arrivals): with
clock wires estimated as M5 (the flow's setting) the north columns read 14 to 17 ps later than
on global routes and the south ones 0 to 6 ps earlier; estimated as M3 the north ones agree
within 3 ps and the south ones read 8 to 12 ps early. Either is within a buffer of the routes.

``u_exception_fifo``'s ``out_data`` from the ``ex_ready`` port (-20.6 to -31.5 ps, probe)
follows. Not yet tried: a register location for ``active_bank`` and ``target`` beside the
table (as ``table_region.tcl`` does for the table's read registers), a trunk that shares more
of the path between the strips, and useful skew on the ``read_data`` registers.

Bank select beside the table (trial 6)
--------------------------------------

``u_table_writer/active_bank`` drives 558 loads, 555 of them in the backend table, and the
placer had put it in the south strip at the foot of the middle channel (204, 32 um), beside its
enable logic. ``flow/ct_top/table_region.tcl`` now fixes it with the table's 22 read registers
in the rows between the two middle table SRAMs before global placement. Trial 6 ran global placement
to global routing with the scripts of trial 5 and that change, on the same floorplan:

==========================================  ============  ============
figure at global route                      trial 5       trial 6
==========================================  ============  ============
clock-tree pins over 60 ps (probe)          0             0
setup WNS at the end of the stage's repair  -39.5 ps      +0.1 ps
setup WNS (probe)                           -107.1 ps     -65.0 ps
setup TNS (probe)                           -344.1 ps     -206.4 ps
hold WNS (probe)                            +14.6 ps      +11.3 ps
==========================================  ============  ============

The worst path is now ``u_table_writer/target[12]`` to ``read_data[10]`` (-65.0 ps, probe):
927 ps of data path through the word select, in which one bit of ``target`` drives about 1,030
loads, launched at 579 ps and captured at 510 ps between two north columns (34 ps of
reconvergence credit). Trial 6 was not routed; trial 5 was (below).

Read data registers clocked later (trial 7)
-------------------------------------------

On trial 6's global routes the table writer's 16 ``read_data`` registers, which capture the
table reads, fed the response FIFO with at least 132.6 ps to spare, and their inputs held by at
least 21.7 ps. ``cts_post.tcl`` now puts ``CTS_LATE_BUFFERS`` (2) BUFx12 buffers in front of
the clock pins of the registers named by ``CTS_LATE_REGISTERS`` (the top's ``read_data``), one
chain for each leaf net they hang on (four nets). Trial 7 ran the tree stage and global route
again on trial 6's placement:

==========================================  ============  ============
figure at global route                      trial 6       trial 7
==========================================  ============  ============
clock-tree pins over 60 ps (probe)          0             0
setup WNS at the end of the stage's repair  +0.1 ps       +0.1 ps
setup WNS (probe)                           -65.0 ps      -27.2 ps
worst table read (probe)                    -65.0 ps      -22.6 ps (``read_data[8]``)
setup TNS (probe)                           -206.4 ps     -221.1 ps
hold WNS (probe)                            +11.3 ps      +13.6 ps
==========================================  ============  ============

The worst endpoint of trial 7 is the port path ``scan_in`` to ``u_slice3/scan_in[1]``
(-27.2 ps), then ``read_data[8]``, the response FIFO's entries (-18.8 ps) and ``scan_out[15]``
(-18.2 ps). The flow's STA times the scan ports in the functional mode, which sign-off holds
at shift off; whether those two stand at sign-off was not read. Not routed.

Routed trial 5
--------------

Trial 5's global route was routed with the committed route settings (12 threads, beside the
slice's ECO on six): 13,317, 1,561, 1,088, 29, 5, 5 and 0 violations, 75 minutes, 18.8 GB at
the peak (make signoff of f1a4c71: 101 minutes on eight threads). Then the final report and
GDS, and ``signoff run signoff/ct_top.toml -j 8 --only slack,electrical,clocks,routing,lvs,ir,levels``
(the slices and their sign-off run of make signoff of f1a4c71), and the own clock-slew and
flat-timing checks in ``func``:

===========================  ==========================================  ==========================================
item                         make signoff of f1a4c71                     routed trial 5
===========================  ==========================================  ==========================================
clocks (register pins, TT)   fail, 209.7 ps on 36 of 5,828 pins          pass, worst 44.7 ps; port skew 22.0 ps
own clock slew, slow / fast  69 / 44 pins over 60 ps (212.3 ps)          0 / 0, worst 56.3 / 43.3 ps (a buffer input)
data slew over 160 ps, SS    21 pins (clock pins of the middle column)   4 pins, ``scan_out[15]`` 178.1 ps
setup WNS, func SS           -37.1 ps (25 endpoints)                     -144.0 ps (14 endpoints), ``active_bank``
hold WNS, FF                 +0.4 ps                                     +3.6 ps
flat timing fast/func hold   -2.6 ps                                     +5.0 ps
across a slice boundary      setup +2.4 ps, hold +9.4 ps                 setup +7.5 ps, hold +22.1 ps
IR drop                      1.58% VDD, 1.98% VSS                        1.98% (worst rail)
routing, lvs                 pass                                        pass
===========================  ==========================================  ==========================================

The verdict of that partial run was SIGNOFF FAIL: clocks passed every measure but failed on the
pending row ``ct_top:clocks`` that had nothing left under it (removed), and slack and electrical
stayed open on their rows. DRC, the bench and the other items were not run on this trial.
The setup miss is the table read from the bank select in the south strip, which trial 6 moves.
Of the four data pins over 160 ps, ``scan_out[15]`` (178.1 ps) is driven over 120 um of wire
(21.6 fF) from a BUFx16f at x = 120 um to its port on the west edge, and
``u_registers/_1924_/A2`` (177.0 ps) by a BUFx2 75 um away up the middle channel: the repair's
last segments, left long.

The routed top of trial 5 is pictured in ``ct_top_trial5.png``.
