# Verdigris-CT

Verdigris-CT is the connection table of one 400 Gb/s port of a cloud DPU. It takes one lookup
per cycle from the parser, hashes the five-tuple to one of four slices (`ct_slice`), finds the
connection among the slice's 4,096 ways or allocates it, and returns the backend that the
connection is pinned to from a two-bank Maglev table at the top (`ct_top`). Firmware loads the
table and clears overflowed sets through a 36-bit register ring. The target is ASAP7 at
1.06 GHz.

![placed slice](runs/ct_slice_place.png)

## Status

This revision is a trial netlist: full-size RTL, testbench and Murphi models, constraints for
both modes, and both levels synthesized and placed. Clock trees, routing, GDS and a full
sign-off run are not done yet, so **nothing is signed off**. Open items are listed in
`signoff/pending` and `tb/pending` with their figures.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns) | see runs/ | placement, slow corner |
| sustained lookups | at least 990 per 1,000 cycles | 995 | bench `test=workload` |
| slice utilization | 54% | see runs/ | placed slice |
| cells | about 112,000 | see runs/ | synthesis and placement |
| SLVT share | at most 25% | 0% (LVT and RVT only) | flow settings |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | simulation models of the two SRAMs (a write replaces the word) |
| `tb/` | reference model and self-checking top-level testbench |
| `model/` | Murphi models of the ordering rules (`make model`) |
| `constraints/` | SDC for both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and the floorplan, pin, power-grid and scan scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, integration notes, design review, testbench and model notes |
| `runs/` | run table and records, with layout pictures |

## Tools

The project needs the machine's `signoff` command, which is the sign-off of this design,
OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`,
OpenROAD, Verilator 5, Icarus Verilog and, for `make model`, the Debian package `rumur`.

## Test command

    make ci

This runs `signoff run --only lock,design,bench,mutants` at both levels, the slice through
global and detailed placement with its checks (unconstrained endpoints, SDC queries that match
nothing, illegal macros, unconnected supplies), the floorplan check and its self-test on bad
inputs, and `signoff run --early` on the placed slice and the synthesized top. CI calls it
from `.ci/run`.
