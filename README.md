# Verdigris-CT

Verdigris-CT is the connection table of one 400 Gb/s port of a cloud DPU. It takes one lookup
per cycle from the parser, hashes the five-tuple to one of four slices (`ct_slice`), finds the
connection among the 4,096 ways or allocates it, and returns the backend that the connection is
pinned to from a two-bank Maglev table at the top (`ct_top`). Firmware loads the table and
clears overflowed sets through a 36-bit register ring. The target is ASAP7 at 1.06 GHz.

![routed top](runs/ct_top_3b2e502.png)

## Status

The RTL is frozen at commit 3b2e502 (plan, RTL freeze). It was last opened for two faults of the
ring command path, both mended in the top: a `TABLE` read held the command register for longer
than a ring slot, so that a stream of table reads, or of writes each read back, lost a request,
and a register read in the slot after a refused `OVF_CLEAR` did not count the refusal
(`runs/ct_ring_commands.rst`). The bench's table and overflow runs fail on the RTL before the
mends and pass after them, and bench, coverage and mutants pass at both levels. The slice's RTL
and netlist did not change.

**The frozen RTL is not yet signed off.** No `make signoff` has run from a clean checkout of it.
Its first layout was built by `make` in steps in one build folder, while the closure's settings
changed (`runs/ct_build_3b2e502.rst`). Its results so far:

* **Slice: SIGNOFF PASS**, 29 passed, with the record check judged (18 of 18): the same figures
  as the slices of make signoff of 6131efa and 668bafd.
* **Top: SIGNOFF PASS**, 29 passed (record not judged: that run wrote the top's figures into
  `runs/signoff.csv`, since the RTL change moved them): setup **+25.0 ps** at SS in `func`
  (33,372 endpoints), hold **+4.694 ps** at FF; no pin over 160 ps; clock-pin slew 48.3 ps,
  port skew 29.4 ps; IR drop 1.98%; drc, lvs, routing, levels and mutants (28 of 30, 20 of 20)
  pass; 32,779 placed cells, 152.92 mW. The closure made one round, which buffered two pins that
  resizing could not mend. Every own check passed on that layout (flat timing slow/func setup
  +24.7 ps, fast/func hold +1.4 ps; across the slice boundaries setup +36.0 ps and hold
  +17.6 ps; the top's clock slew at slow 59.9 ps against its 60 ps limit).
* **ECO revision: the slice only.** The slice's two ECO rounds routed to setup +11.2 ps at SS
  and hold +11.8 ps at FF with 10 ps of uncertainty, no pin over 120 ps, 503 cells changed
  (2.80%, ECO MOVES PASS), and its sign-off gave **SIGNOFF PASS ct_slice-eco**, 29 passed
  (setup +12.2 ps, hold +12.0 ps; that run rewrote the slice ECO's recorded figures). The top's
  ECO rounds, views and sign-off did not run on the new top, and `ct_top-eco` has no recorded
  figures in `runs/signoff.csv`. On the top of make signoff of 6131efa two ECO rounds routed to
  setup +25.5 ps and hold +2.3 ps at FF with no pin over 120 ps (1.77% of the cells changed,
  `runs/ct_top_eco.rst`).

The last layout signed off by one clean `make signoff` is that of 6131efa, on the RTL before
the mends (`runs/ct_signoff_6131efa.rst`): SIGNOFF PASS at both levels and every own check
passing. Its slice has the same figures as the slice above; its top no longer matches the RTL.

**One `make signoff` of both revisions is estimated at about eight hours on this machine**, so it
cannot run to its end inside one 480-minute session: the base takes four to five hours to the
top's finish (in this build the top's detailed routing took 105 minutes and its closure round 87),
each of the top's two ECO rounds about 70 minutes (its detailed routing passes over the whole die
in every iteration, however few nets changed), and the top's ECO views and sign-off another
hour. Keeping the clock wires in the closure round to save routing was tried and saved nothing
(`runs/ct_build_3b2e502.rst`). Until the top's rounds cost less, the release cannot be made by
one clean run.

* **Estimates on the SRAM models.** Both SRAM Liberty files hold only the typical condition
  (0.7 V, 25 C) and are read as the slow and the fast library at both levels. The top's SDC adds
  a 10% cell derate to its table SRAMs, and the slice's SDC gives its way SRAMs the same. The GDS takes
  the SRAMs as empty cells, which DRC and LVS see only by their LEF pins. So setup and hold at SS
  and FF of both levels and flat timing, on every path to or from an SRAM pin, the slow and fast
  Liberty views handed over, and DRC and LVS are estimates. They must be checked again with
  SRAM views of the real corners before the chip is signed off.
* The command's drc checks a sample of the 10 um windows (top 269 of 1,344, slice 36 of 180 in
  make signoff of 6131efa), and the top's equivalence leaves some compare points to random
  cycles (76 of 19,583 there).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 0.943 ns | WNS +2.8 ps at SS (estimate on SRAM paths) | slice sign-off, build of 3b2e502 |
| hold, slice | no miss at SS and FF | +16.9 ps at SS, +9.4 ps at FF (estimate on SRAM paths) | slice sign-off, build of 3b2e502 |
| core clock, top | 0.943 ns | WNS +25.0 ps at SS (33,372 endpoints; estimate on SRAM paths) | top sign-off, build of 3b2e502 |
| hold, top | no miss at SS and FF | +4.694 ps at FF, +23.2 ps at SS (estimate on SRAM paths) | top sign-off, build of 3b2e502 |
| flat timing | no miss, every corner and mode | setup +24.7 ps slow/func, hold +1.4 ps fast/func; across a slice boundary setup +36.0 ps, hold +17.6 ps; shift passes; estimate on SRAM paths | `make check-flat-timing`, build of 3b2e502 |
| sustained lookups | at least 990 per 1,000 cycles | 995 | bench `test=workload` in the sign-off runs |
| issue stall, burst of 16 new flows to one slice | measured | 10 cycles | bench `test=follow` (`FIGURE burst_issue_stall_cycles`) |
| pending entries reached | equal to the depth (8) | 8 held, 7 live | bench `test=follow`; `tb/pending_depth.py` at L and L+1 |
| slice utilization | 54% | 54.15% routed (2,780.6 um2 of cells and taps, 5,617.9 um2 of SRAMs, 15,510.7 um2 core) | `make check-utilization`, build of 3b2e502 |
| slice outline | at most 18,463 um2 | 91.692 x 173.88 um, 15,943 um2 | slice sign-off (goals), build of 3b2e502 |
| top outline | 1.3:1, channels at most 12 um, at most 136,642 um2 | 412.128 x 316.44 um (1.3024:1), channels 11.664 um | `make check-outline`, build of 3b2e502 |
| hold buffers | under 8% (slice), 10% (top) | 3.16% (slice), 3.07% (top) | `make check-hold-buffers`, build of 3b2e502 |
| SLVT share | at most 25% | 0% at both levels | `make check-slvt`, build of 3b2e502 |
| clock-pin slew | 60 ps | top 48.3 ps, slice 21.4 ps (sign-off, TT); own check at slow 50.8 ps (slice), 59.9 ps (top) | sign-off runs and `make check-clock-slew`, build of 3b2e502 |
| port skew | within the clock check's bound | top 29.4 ps, slice 27.5 ps; both pass | sign-off runs, build of 3b2e502 |
| data slew | 160 ps | no pin over at either level | sign-off runs, build of 3b2e502 |
| static IR drop | 0.5% (slice), 2.5% (top) | slice 0.178%, top 1.98% | sign-off runs, build of 3b2e502 |
| DRC, LVS, routing, equivalence, gate-level simulation | see the limits | pass at both levels (DRC and LVS are estimates, blind inside the SRAMs) | sign-off runs, build of 3b2e502 |
| crossings | every crossing listed | pass at both levels | sign-off runs, build of 3b2e502 |
| mutants | 26 of 30, 14 of 20 | slice 29 of 30, 19 of 20; top 28 of 30, 20 of 20 | sign-off runs, build of 3b2e502 |
| line and branch coverage | 90% | slice 100% and 99.29%; top 100% and 99.68% | sign-off runs, build of 3b2e502 |
| four-state reset simulation | no control output unknown | pass at both levels, three seeds each | `make four-state`, build of 3b2e502 |
| scan shift | every chain returns its pattern | pass on the routed netlists | `make scan-shift`, build of 3b2e502 |
| placed cells | about 112,000, corrected to the measured count | slice 17,958, top 32,779 of its own; 104,611 in all | sign-off runs, build of 3b2e502 |
| power | measured | slice 28.34 mW; top 152.92 mW with the slices | sign-off runs (workload, TT), build of 3b2e502 |
| Murphi models | no error, under five minutes | 825,304 (messages), 785,001 (install), 1,286,602 (pipeline) and 13,438 (stream) states, no error; 5 min 2 s at a load of 18 on 15 cores | `make model` |

The planned cell counts (24,000 a slice, 112,000 in all) were set before the pending depth came
from need. At eight entries the routed slice holds 17,958 cells and the whole design 104,611
(build of 3b2e502); nothing is added to make up the count.

Known weaknesses:

* Setup at the top: the table read into the table writer's `read_data` bits has been the top's
  worst path in every run. A read launched in the south strip and captured in the north one is
  clocked through paths that part at the root, and the derates on them cost about 50 ps; one bit
  of the table writer's `target` drives about 1,030 loads of the word select.
* The top's routed setup comes out well under its global-route estimate (on the top of 3b2e502,
  +27.1 ps estimated and -25.1 ps extracted), and the closure rounds on the routed database take
  it back. Each round's detailed routing takes 50 to 80 minutes at twelve threads, because every
  iteration of the router passes over the whole die however few nets changed. The rounds only
  resize cells for setup, since OpenROAD times a net that a repair adds with no wire (EST-0027);
  hold repair and the buffers for pins that resizing cannot mend are timed that way too.
* Flat timing reads the paths into a slice 40.7 to 50.4 ps worse than the top's timing on the
  slices' views (make signoff of 28d4a17). The flow's 55 ps margin on those paths is set from
  that run's gap; flat timing remains the judge.
* The top's own clock-slew check read 59.9 ps at slow against its 60 ps limit in the build of
  3b2e502 (`clkbuf_north_clk_4_balance_1/A`; 58.9 ps in make signoff of 6131efa).
* The columns are levelled on placement parasitics; on global routes their means spread over
  about 30 ps. Levelling them again inside the global-route stage stopped its timing repair
  (EST-0104) and is not done.
* The slice's setup margin is +2.8 ps, on the overflow bits' set index.
* The sign-off configuration cannot tighten a limit that the included locked limits set, so the
  ECO revision's 10 ps and 120 ps stand in its SDCs, which sign-off judges; `make
  check-eco-limits` fails if an ECO SDC loosens either.
* Two top-level mutants survive (testbench notes, Mutants that survive): a refresh-queued way
  compare of one way and one bit of the sweep's count, both in slice 2.
* A `TABLE` command holds the core for 4 core cycles against 4.24 in a ring slot at the rated
  clocks, which leaves little margin, and every register read after an `OVF_CLEAR` waits, after a
  clear by bit 15 too, which is never refused.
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
if any part failed. By default it also builds and signs off the hold and transition ECO of both
levels with its own checks (`SIGNOFF_ECO=0` leaves the ECO out); `SIGNOFF_RELEASE=1` runs the
sign-off command on every configuration with `--release` (every check, nothing open). Every run
judges the record check against `runs/signoff.csv`; `SIGNOFF_RECORD=1` rewrites that file instead
(`--record`, after a change that moves the figures) and is refused together with a release run. The base
revision alone takes four to five hours (233 to 300 minutes in the runs of `runs/`) and runs outside CI.
