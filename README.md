# Verdigris-CT

Verdigris-CT is the connection table of one 400 Gb/s port of a cloud DPU. It takes one lookup
per cycle from the parser, hashes the five-tuple to one of four slices (`ct_slice`), finds the
connection among the 4,096 ways or allocates it, and returns the backend that the connection is
pinned to from a two-bank Maglev table at the top (`ct_top`). Firmware loads the table and
clears overflowed sets through a 36-bit register ring. The target is ASAP7 at 1.06 GHz.

![routed top](runs/ct_top_base.png)

## Status

The RTL is frozen at commit 2f13b11 (plan, RTL freeze). Since the first freeze it gained two
changes with their reasons: the pending table sized from need, 8 entries with as many credits
(design review S7), and the firmware `INSTALL` command that hands a firmware-held flow back to
the table (S2, with C1 to C4 and D1 to D7), plus the output FIFOs' clock-gate enables taken off
the links' ready for timing. Later commits changed only assertion support in the RTL, with the
same netlists at both levels (`runs/ct_reset_check_cleanup.rst`). **Nothing is signed off at
the top.**

`make -j3 signoff` ran once as one uninterrupted command from a clean clone of f1a4c71 with an
empty `HOME` and build folder (`runs/ct_frozen_signoff.rst`, 260 minutes). The figures
below come from that run unless the table names another.

* **Slice: SIGNOFF PASS** on that run's layout. In the run itself the slice ended in SIGNOFF
  FAIL on one item, a pending row (`ct_slice:electrical`) that had nothing left under it; with
  the row removed (6097746) the sign-off command passed 28 items on the same build, run from a
  worktree without the lock beside it, so the lock item was not applicable there (it passed in
  the run itself).
* **Top: SIGNOFF FAIL**, 23 passed. Open: setup -37.1 ps on 25 endpoints, 36 clock pins
  of the north strip's middle column at 210 ps of slew (21 pins over 160 ps at SS), and two items
  that failed on the configuration, not the layout (the install command's clock gate missing from the
  `test_mode` crossing, fixed in baf2308, and the IR-drop pending row, whose drop now passes).
  The levels item failed because the slice's run of the same build said FAIL.
* Own checks: utilization, outline, SLVT share, hold buffers, pin order, four-state and scan
  shift pass; clock slew and flat timing fail on the top's paths above.

Since that run, and not yet in a `make signoff` run:

* The top's clock tree was rebuilt at the causes of its slews (`runs/ct_top_clock_columns.rst`):
  the north strip's columns now end at the table SRAMs' middles, the middle channel's registers
  hang on buffers at its foot and head, clock gates stay beside their registers, and the
  columns are levelled after the tree is built. On the placed top of f1a4c71 this took the
  clock-tree pins over 60 ps on global routes from 69 to 0, and the routed trial passed the
  sign-off clock check (worst 44.7 ps at TT, port skew 22.0 ps), the own clock-slew check at
  slow and fast (worst 56.3 ps) and flat hold at fast (+5.0 ps); its setup was -144.0 ps on a
  table read from the bank select, which stood in the south strip. The bank select is now fixed
  beside the table (trial 6, global route only: -65.0 ps). The top's detailed routing takes 12
  threads (75 minutes in the trial). Setup at the top is not closed (see Known weaknesses).
* The hold and transition ECO runs two rounds (`runs/ct_slice_eco.rst`). On the slice of
  f1a4c71, `make eco-ct_slice` and `signoff run signoff/ct_slice_eco.toml --record` gave
  **SIGNOFF PASS** (29 passed), with setup +10.5 ps, hold +11.7 ps at FF with 10 ps of
  uncertainty, no pin over 120 ps and 2.81% of the cells changed; built from a worktree, not by
  `make signoff`.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 0.943 ns | WNS +2.8 ps at SS | slice sign-off, make signoff of f1a4c71 |
| hold, slice | no miss at SS and FF | +16.9 ps at SS, +9.4 ps at FF | same |
| core clock, top | 0.943 ns | WNS -37.1 ps at SS (25 of 19,372 endpoints) | top sign-off, same run |
| hold, top | no miss at SS and FF | +0.4 ps at FF (`lk_data[44]`) | same |
| flat timing | no miss, every corner and mode | setup -37.1 ps slow/func, hold -2.6 ps fast/func; across a slice boundary +2.4 ps setup, +9.4 ps hold; shift passes | `make check-flat-timing`, same run |
| sustained lookups | at least 990 per 1,000 cycles | 995 | bench `test=workload` in the sign-off runs |
| issue stall, burst of 16 new flows to one slice | measured | 10 cycles | bench `test=follow` (`FIGURE burst_issue_stall_cycles`) |
| pending entries reached | equal to the depth (8) | 8 held, 7 live | bench `test=follow`; `tb/pending_depth.py` at L and L+1 |
| slice utilization | 54% | 54.15% routed (2,780.6 um2 of cells and taps, 5,617.9 um2 of SRAMs, 15,510.7 um2 core) | `make check-utilization`, same run |
| slice outline | at most 18,463 um2 | 91.692 x 173.88 um, 15,943 um2 | slice sign-off (goals), same run |
| top outline | 1.3:1, channels at most 12 um, at most 136,642 um2 | 412.128 x 316.44 um (1.3024:1), channels 11.664 um | `make check-outline`, same run |
| hold buffers | under 8% (slice), 10% (top) | 3.16% (slice), 2.03% (top) | `make check-hold-buffers`, same run |
| SLVT share | at most 25% | 0% at both levels | `make check-slvt`, same run |
| clock-pin slew | 60 ps | slice 21.4 ps at TT; top 209.7 ps at TT on 36 of 5,828 pins (69 pins over at slow in the own check) | sign-off runs, `make check-clock-slew` |
| port skew | within the clock check's bound | slice 27.5 ps, top passes | sign-off runs |
| data slew | 160 ps | slice: no pin over; top: 21 clock pins at SS (212.3 ps) | sign-off runs |
| static IR drop | 0.5% (slice), 2.5% (top) | slice 0.178%; top 1.58% VDD, 1.98% VSS | sign-off runs |
| DRC, LVS, routing, equivalence, gate-level simulation | see the limits | pass at both levels | sign-off runs |
| crossings | every crossing listed | slice pass; top failed on the install command's gate, passes with it listed (baf2308, `--only crossings` on the same build) | sign-off runs |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30, 19 of 20; top 28 of 30, 20 of 20 | sign-off runs |
| line and branch coverage | 90% | slice 100% and 99.29%; top 100% and 99.68% | sign-off runs |
| four-state reset simulation | no control output unknown | pass at both levels, three seeds each | `make four-state`, same run |
| scan shift | every chain returns its pattern | pass on the routed netlists | `make scan-shift`, same run |
| placed cells | about 112,000, corrected to the measured count | slice 17,958, top 32,074 of its own; 103,906 in all | sign-off runs, `make check-slvt` |
| power | measured | slice 28.34 mW; top 153.0 mW with the slices | sign-off runs (workload, TT) |
| Murphi models | no error, under five minutes | 825,304 (messages), 785,001 (install), 1,286,602 (pipeline) and 13,438 (stream) states, no error; 5 min 2 s at a load of 18 on 15 cores | `make model` |

The planned cell counts (24,000 a slice, 112,000 in all) were set before the pending depth came
from need. At eight entries the routed slice holds 17,958 cells and the whole design 103,906;
nothing is added to make up the count.

Known weaknesses:

* Setup at the top: the table reads into the table writer's `read_data` and the exception
  FIFO's `out_data` miss. A read launched in the south strip and captured in the north one is
  clocked through paths that part at the root, and the derates on them cost about 50 ps; one bit
  of the table writer's `target` drives about 1,030 loads of the word select. On global routes
  of the placed top of f1a4c71 the worst was -65.0 ps with the bank select fixed beside the
  table (trial 6, not routed) and -27.2 ps with the `read_data` registers clocked later as
  well (trial 7, not routed); the routed trial 5 is recorded in
  `runs/ct_top_clock_columns.rst`.
* Four data pins over 160 ps on the routed trial top (worst the `scan_out[15]` port at 178.1 ps,
  driven over 120 um of wire).
* The columns are levelled on placement parasitics; on global routes their means spread over
  about 30 ps. Levelling them again inside the global-route stage stopped its timing repair
  (EST-0104) and is not done.
* The slice's setup margin is +2.8 ps, on the overflow bits' set index.
* The hold and transition ECO (`make eco`) is signed off on the slice only, from a worktree
  build, and changes 2.81% of its cells against the 3% allowed. The top's round has not run,
  and `make signoff` does not call the ECO yet.
* The sign-off configuration cannot tighten a limit that the included locked limits set, so the
  ECO revision's 10 ps and 120 ps stand in its SDCs, which sign-off judges; `make
  check-eco-limits` fails if an ECO SDC loosens either.
* Two top-level mutants survive (testbench notes, Mutants that survive): a refresh-queued way
  compare of one way and one bit of the sweep's count, both in slice 2.
* `make model` took 5 min 2 s on a loaded machine against its five-minute target.
* In `func`, `scan_en` and `test_mode` are bounded at ten core periods instead of one, which
  rests on the integration rule that both are static in functional operation.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAMs (a write replaces the word) |
| `tb/` | reference model and self-checking top-level testbench |
| `model/` | Murphi models of the ordering rules |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and the floorplan, pin, power-grid and scan scripts |
| `scripts/` | the floorplan check, the own sign-off checks and simulations, bump sources |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review, testbench and model notes |
| `runs/` | run table and records, with layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this design,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator 5 and, for `make model`, the Debian package `rumur`.

One limit of the sign-off command bears on the ECO revision: a configuration cannot tighten a
limit that its included locked limits set (`timing.max_slew_ns is already set, to another
value, by an included file`), so the ECO configurations carry the base limits and the ECO's
10 ps of hold uncertainty and 120 ps transition limit stand in `constraints/ct_*_eco.sdc`, which
the slack and electrical items read. `make check-eco-limits` stands in for the missing bar and
fails if an ECO SDC loosens either. There is no pending row for it, since no sign-off item fails
on it.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through
global and detailed placement with its checks (unconstrained endpoints, SDC queries that match
nothing, illegal macros, unconnected supplies), the floorplan check and the self-tests of both
checks on bad inputs, and `signoff run --early` on the placed slice and the synthesized top.
CI calls it from `.ci/run`. `make model` runs the Murphi models outside CI.

`make -j3 signoff` rebuilds both levels from RTL to GDS with their hand-off views, runs the
sign-off command at each level and then the own checks and simulations (flat timing, clock slew,
utilization, outline, SLVT share, hold buffers, pin order, four-state and scan shift), and fails
if any part failed. It takes about four and a half hours and runs outside CI.
