Ring commands: TABLE read streams and the refusal count
=======================================================

Two faults of the top's command path were found with ring-rate streams, after the layout of
2f13b11 had been signed off. Both are mended in the top (2b02782, 3b2e502), and the slice's RTL
and netlist do not change.

Faults
------

* A ``TABLE`` read held the command register for five core cycles (4.72 ns at 943 ps), longer
  than a 4.0 ns ring slot. The table writer raised ``done`` after its storing stage for a read
  as for a write, although a read's entry is registered one stage earlier, and the registers
  took the next command only after ``busy`` fell. Reads in consecutive slots, or writes each
  read back in the next slot, filled the 4-word command FIFO and a request was dropped.
* A register read in the slot after a refused ``OVF_CLEAR`` returned ``CLEARS_REFUSED``
  without that refusal in most phases of the ring against ``clk``. With the clear taken at
  edge 0, ``oc_valid`` is registered at edge 1, the slice registers ``clear_seen`` at edge 2 and
  ``oc_refused`` at edge 3, and the counters register the pulse at edge 4 and count at edge 5;
  the read of the next slot was taken at edge 4 or 5, or at edge 1 when queued.

Mends
-----

* A ``TABLE`` read is done at its read-back (edge 2) and skips the storing stage, so the next
  command is taken at edge 4. ``TABLE`` reads and writes now take four core cycles (3.77 ns), a
  register read two and a register write one.
* A register read is not taken while an ``OVF_CLEAR`` executes or for three cycles after, so it
  is taken at edge 5 at the earliest. Writes and ``TABLE`` reads are not held, so refused clears
  in consecutive slots keep up with the ring. No other readable register lags a command: the
  other register writes, ``INSTALL`` and ``INSTALLS_DROPPED`` are readable from edge 1, and the
  install outcome counters move at the edge at which ``install_busy`` falls.

Tests
-----

The bench's table and overflow runs gained the checks below (68869a9). Figures are from the
runs named, on the RTL before the mends (f9491dd) and after them (3b2e502), with
``+max_errors=100000`` so that a run goes on after its first fail.

==========================================================  =====================  ==========
check                                                       before the mends       after
==========================================================  =====================  ==========
16 ``TABLE`` reads in consecutive slots, four runs          read 13 or 14 of each  all
                                                            run dropped            answered
48 writes from 0x0400, each read back in the next slot      5 writes dropped, so   all
                                                            5 reads return the     return the
                                                            old entry              written
                                                                                   value
refused clear and ``CLEARS_REFUSED`` read in the next slot  48 of 64 miss the      0 of 64
in each of 64 phase buckets (14.7 ps) of ``clk``            refusal
32 refused clears alternating with such reads               24 of 32 miss          0 of 32
64 refused clears in consecutive slots, then one read       counted, no drop       the same
==========================================================  =====================  ==========

Example lines before the mends::

  BENCH FAIL: 16 table reads in consecutive slots from entry 0100: read 14 (entry 010d, slot 16079) got no response
  BENCH FAIL: table write and read-back in consecutive slots: pair 14 of 48, entry 040d reads 820f in slot 16777, written 7df0 in the slot before
  BENCH FAIL: CLEARS_REFUSED read in the slot after a refused OVF_CLEAR of slice 0 set 11 returns 85, expected 86 (clear sampled at ring edge 17501, 452 ps after a clk edge)

On the mended RTL all twelve runs pass (``signoff run signoff/ct_top.toml --only
lock,design,bench,coverage,mutants``: bench 16 of 16 items, coverage 100% of lines, mutants 28
of 30 and 20 of 20, the two survivors in slice 2 as before), and the table and overflow runs
also pass with seeds 2 to 7, which were run by hand and are not in the committed runs. The
four-state simulation passes at both levels, three seeds each.

Timing of a command
-------------------

With the ring idle and nothing queued, a throw-away copy of the bench with probes inside the
design (not committed) measured, over 64 phases, in ring cycles from the edge that samples the
request from ``ring_in``:

===================  ===========  ======================  ========================
request              taken        effect in the core      response on ``ring_out``
===================  ===========  ======================  ========================
register write       1.47-1.71    1.71-1.94               none
register read        1.47-1.70    pushed at 1.71-1.94     4 at every phase
``TABLE`` write      1.47-1.70    row written 2.18-2.41   none
``TABLE`` read       1.47-1.70    pushed at 2.18-2.41     5 at every phase
===================  ===========  ======================  ========================

With the crossing's full wire bound (943 ps each way) the stages give at most 3 ring cycles to
a command's effect (a refusal is counted by 3.1) and 5 to a read's response, which the
interface note gives (Register ring).

Left open
---------

* The phase trials take one point in each 14.7 ps bucket, so a fault confined to a narrower band
  of phases could be missed.
* The ring run's floods accept any drop that is counted, so they did not catch the first fault.
* A ``TABLE`` command holds the core for 4.0 core cycles against 4.24 a ring slot, which leaves
  little margin at the rated clocks.
* Every register read after a clear is held, after a clear by bit 15 too, which is never refused.
