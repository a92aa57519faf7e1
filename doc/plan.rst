Verdigris-CT plan
=================

Verdigris-CT is the connection table of one 400 Gb/s port of the DPU. It holds 4,096
connections in four identical slices (``ct_slice``, placed four times as ``u_slice0`` to
``u_slice3``) under a top (``ct_top``) that hashes each lookup, dispatches it, keeps the backend
table and merges the results. The behaviour at the ports is specified in the interface note;
this note gives the structure, the pipeline, the clocking and the floorplan, with the sizes
derived.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - core clock
     - ``clk``
     - 1.06 GHz, period 0.943 ns
   * - ring clock
     - ``ring_clk``
     - 250 MHz, 4.0 ns, asynchronous to ``clk``, top only
   * - modes
     - ``func``, ``shift``
     - in ``shift`` both clocks run at 100 MHz and ``scan_en`` and ``test_mode`` are 1
   * - core reset
     - ``rst_n``
     - active low, asserted and released through a synchronizer on ``clk``
   * - ring reset
     - ``ring_rst_n``
     - active low, asserted and released through a synchronizer on ``ring_clk``

Every flip-flop outside the synchronizers has a synchronous reset or none, so all of them have
a scan twin (no ASAP7 scan flop has an asynchronous reset). The core reset synchronizer has three
stages. Its second stage clears the three handshake flops (``lk_ready``, ``rs_valid``,
``ex_valid``) and its third resets the rest of the core, so the handshake outputs change only at
``clk`` edges and fall one edge before the logic behind them is reset. The release follows the
same order, so the handshake flops stay low until the logic is running.

The two FIFOs between the clocks (commands from the ring, responses to it) are cleared by a
two-way handshake. Each domain blocks its halves of both FIFOs while its own reset, or the other
domain's reset seen through a synchronizer, is asserted. A half clears its pointers only while
it is blocked and the other half is seen to be blocked too, so no pointer moves while the other
side compares against it. Neither side pops or pushes until both its own reset and the
synchronized reset of the other side have ended, by which time both pointer pairs are equal and
settled. The handshake takes at most two ``clk`` and two ``ring_clk`` synchronizer delays each way,
which sets the minimum reset length of the interface note.

Lookup pipeline
---------------

Every lookup takes the same path and the same number of cycles, whatever its outcome, and the
pipeline never stalls behind the issue register. Results therefore leave in lookup order, and at
most one lookup per cycle reaches any stage of any slice.

.. list-table::
   :header-rows: 1

   * - edge
     - place
     - work
   * - 0
     - top, south
     - lookup captured at the pins into the two-entry input buffer
   * - 1
     - top, south
     - both CRCs, credit check, issue register
   * - 2
     - slice
     - key registered; all four way SRAMs latch the set address
   * - 3
     - slice
     - four ways compared with the key; hit, free and aged masks registered
   * - 4
     - slice
     - pending compare, verdict and allocation; backend query registered
   * - 5
     - top, north
     - query address latched by the active bank
   * - 6
     - top, north
     - 256-bit row read, 16-bit entry selected, response registered
   * - 7
     - slice
     - response written into the pending entry; install queued
   * - 8
     - slice
     - result registered (backend from the way, the pending entry or the response)
   * - 9
     - top, south
     - slices merged (one-hot) with tag and service from the delay line
   * - 10
     - top, south
     - result FIFO and ``rs_*`` flops, exception FIFO and ``ex_*`` flops

The top keeps each issued lookup word in an eight-stage delay line from the issue register to
the merge, so a slice returns only its verdict. Pending compare, verdict and allocation close in
the cycle before edge 4, so the next lookup's compare sees the entry allocated at that edge.

Credits
~~~~~~~

A lookup is issued only if its slice has a credit, its slice did not raise ``lu_hold`` in the
cycle, and both output FIFOs have a slot for it counting every lookup in flight. A slice starts
with no credits, sweeps its 256 sets, and then returns ``PENDING`` credits, at most two a cycle
on ``lu_credit[1:0]``. It returns one when a verdict allocates nothing and one when a pending
entry is freed (one entry a cycle). The top counts a slice as swept when its credit count first
reaches ``PENDING``.

With 16 FIFO words and nine lookups in flight between issue and merge, issue is not limited by
the FIFOs while both output links are ready.

``PENDING`` is set from need. A slice never holds more than eight entries at the present
latency: an entry lives about ten cycles, but once an install is queued and passed over by
reads, ``lu_hold`` stops issue to the slice, and that caps the live entries at eight. The
exhaustive search of entry lifetimes (``tb/pending_depth.py``) gives the bound, and the bench
reaches it (``FIGURE max_held_pending``). ``PENDING`` is therefore 8, and a slice has exactly as
many credits as entries. A credit is spent at issue and comes back only when the lookup's verdict
allocates nothing or its entry is freed, so a new verdict always finds a free entry at any
latency, including with a wire stage added on the query or response path. The cost is a short
issue stall under a burst of new flows to one slice, which the bench measures
(``FIGURE burst_issue_stall_cycles``). Entries above the bound would have served no function,
and the bench could not have reached them.

Slice
-----

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
   * - clock, reset, scan
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
   * - lookup
     - ``lu_valid``, ``lu_install``, ``lu_key[103:0]``, ``lu_backend[15:0]``, ``lu_set[7:0]``,
       ``lu_index[12:0]``
     - in
   * - flow control
     - ``lu_credit[1:0]``, ``lu_hold``
     - out
   * - configuration
     - ``cfg_epoch[7:0]``, ``cfg_age_limit[7:0]``
     - in
   * - overflow bits
     - ``oc_valid``, ``oc_mark``, ``oc_all``, ``oc_set[7:0]``; ``oc_refused``
     - in; out
   * - backend query
     - ``bq_valid``, ``bq_entry[2:0]``, ``bq_index[12:0]``
     - out
   * - backend response
     - ``br_valid``, ``br_entry[2:0]``, ``br_backend[15:0]``, ``br_bank``
     - in
   * - result
     - ``res_valid``, ``res_kind[1:0]``, ``res_backend[15:0]``, ``res_way[1:0]``, ``res_evict``,
       ``res_bank``
     - out

The slice's ``rst_n`` is the top's synchronized core reset, which is synchronous to ``clk``.
Each way is one ``fakeram_256x128`` (one read-write port, no write mask, read data valid only
in the cycle after a read). Writes use cycles in which no lookup reads, through the six-entry
write buffer of the interface note. The verdict stage holds the pending table, the overflow and
mark bits (512 flip-flops), the claim masks of queued writes, and the forwarding of a write
latched between a lookup's read and its verdict.

Top
---

* Dispatch: input buffer, both CRCs, credit counters, issue register and the delay line. The
  install register of the firmware install command (interface, Firmware install) issues through
  ``lu_install`` and ``lu_backend``, with the key on ``lu_key``, at the next credit of its slice.
* Backend table: four ``fakeram7_256x256``. Bank 0 is SRAMs 0 and 1, bank 1 SRAMs 2 and 3. Index
  bit 12 picks the SRAM in a bank, bits 11:4 the row and bits 3:0 the entry. Queries read the
  active bank only, at most one a cycle. The table writer owns the shadow bank, writes one entry
  by read-modify-write of its row, reads entries back, and flips the banks between commands.
* Ring node, command and response FIFOs (Gray pointers), registers, counters and the epoch
  counter.
* Merge: one-hot OR of the slices' results, the result FIFO and the exception FIFO.

SRAMs, clock gates (``ICGx1_ASAP7_75t_R`` with its test enable on ``test_mode``) and synchronizers
sit behind wrappers. The kit's SRAM models OR a write into the old word, so the project's own
model of each SRAM (a write replaces the word; read data is unknown after a cycle with chip
enable low) is used by every simulation. Clock gates sit on pending entries, write-buffer
entries, the delay line, the FIFOs and the counters.

Port budgets between the levels
-------------------------------

Every slice output comes from a flip-flop, and every slice input except ``lu_set`` and
``lu_valid`` goes to a flip-flop. ``lu_set`` and ``lu_valid`` reach the way SRAMs' address and
chip enable within the cycle, because the set address must be latched at edge 2.

.. list-table::
   :header-rows: 1

   * - slice pins
     - budget in the slice
     - left for the top
   * - ``lu_*`` in
     - 0.40 ns after the clock
     - issue register to the slice's south pins
   * - ``cfg_*``, ``oc_*`` in
     - 0.40 ns
     - register to the pins
   * - ``br_*`` in
     - 0.50 ns
     - response register to the north pins
   * - ``bq_*`` out
     - 0.50 ns before the clock
     - north pins to the SRAMs' address, about 200 um
   * - ``res_*``, ``lu_credit``, ``lu_hold``, ``oc_refused`` out
     - 0.50 ns
     - south pins to the merge and the credit counters

Floorplan
---------

Slice
~~~~~

The slice is a rectangle at 54% utilization, routed on M1 to M5, with its supply pins on M5.
Utilization counts standard cells (taps included, fill and decap not) and the SRAMs over the core
area, on the routed layout. The core area is set once from the first synthesis as (cell area with
the growth seen after placement + 5,618 um2 of SRAM) / 0.54. With about 3,100 um2 of cells and
15% growth this is (3,565 + 5,618) / 0.54 = 17,000 um2. The four way SRAMs (16.72 x 84 um) stand
in two columns of two (168 um) flush with the west and east core edges, the west column mirrored
so that all pins (M4, on one long edge) face the logic between the columns. Lookup, result,
credit and configuration pins sit on the south edge, query and response pins on the north edge.
With ``PENDING`` at 8 a trial routed slice held 2,674 um2 of cells and taps, and the install
command adds about 75 um2, so the core is (2,750 + 5,618) / 0.54 = 15,496 um2. The SRAM columns
fix the height at 168 um or more, so the core is 628 rows by 1,694 sites, 91.476 x 169.56 um
(15,511 um2), and the die 91.692 x 173.88 um. The derivation and the measured figures are in
runs/.

Top
~~~

The top is a 1.3:1 rectangle, wider than tall, routed on M2 to M7 with M8 and M9 for power. The
four slices stand in one row with channels of at most 12 um, so every slice faces the south
strip. The south strip holds the pins, dispatch, delay line, merge and both FIFOs, with the
dispatch in the middle. The north strip holds the backend table, centred over the middle channel
so that the farthest slice is about 200 um away, and the ring node, crossings, registers and
epoch counter at its east end beside the ring pins. With the slice die of 91.692 x 173.88 um,
four slices and three 11.664 um channels are 401.76 um wide, and with 5.184 um margins the die
is 412.128 um. A height of 316.44 um (1.302:1) leaves 94 um for the north strip (the 84 um
SRAMs) and 44 um for the south strip, which took most of the height that the smaller slices
gave up.

The south pins are grouped by link, bits in ascending order from west to east, in the order of
the committed pin-order file that the floorplan script reads and that ships with the views.
The ring pins are on the east edge, the scan pins on the west edge.

Clock and power
---------------

The core clock enters at the south centre. The tree builder would put the SRAMs and the slices
on a macro tree of their own and then delay the register tree to meet it, by 350 ps at the top,
so both are taken off the clock net before the tree is built and fed after it:

* Each SRAM gets a clock buffer beside its clock pin, fed from the net that drives the leaf
  buffer nearest to the pin. The SRAM is then clocked about as the flops of that leaf are, with
  a short wire at its pin.
* Each slice gets a clock buffer beside its clock pin, fed from the ungated net of the top's
  tree that brings the slice's flops, with the insertion delay of its slow view, nearest to the
  mean arrival at the top's flops. The choice is made once with an estimate of the wire and
  once more with the wire delay measured on the first choice.

Leaves are clusters of at most ten sinks within 25 um. Every clock pin is held to 60 ps of slew
at every corner, the sign-off limit at the typical corner, so that the tree is built to meet it
at the slow one.

Scan
----

Every flop outside the synchronizers is swapped for its scan twin after the floorplan, and the
chains are stitched by location after global placement. The flops behind one clock gate stay
together on a chain, because a shift path between gated branches sees their skew and takes hold
buffers. Each clock domain has chains of its own:

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - length
   * - ``ct_slice``
     - ``scan_in[3:0]`` to ``scan_out[3:0]``
     - ``clk``
     - 775 or 776 flops each
   * - ``ct_top``
     - 0 to 15, through the slices
     - ``clk``
     - as the slice's
   * - ``ct_top``
     - 16 to 18
     - ``clk``
     - 1,853 or 1,854 flops each
   * - ``ct_top``
     - 19
     - ``ring_clk``
     - 225 flops

The lengths are those that the scan shift check read on the build of 3b2e502. The scan flops
have only an inverting output, so a chain inverts once for each flop. No chain starts or ends on
a synchronizer, whose flops stay plain. In ``shift`` both clocks run at 100 MHz with ``scan_en``
and ``test_mode`` high, which opens every clock gate.

Power comes from bumps on M9 over the top. The top's grid is M8 and M9 straps tied down to the
slices' M5 straps and to its own rows. Each slice's grid is M1 and M2 rails and M5 straps, with the
SRAMs' M4 supply pins reached from M5. The 3% static drop is shared as 0.5% in the slice and 2.5%
at the top, since the levels' drops add and the slice's own drop is under 0.2% (0.178% in the
build of 3b2e502). IR analysis takes 3 mW
for each 256x128 and 5 mW for each 256x256 SRAM; the sign-off command adds these to the SRAM views'
own power (about 3 mW of clock energy at 1.06 GHz), so the analysis is at least as severe as the
specification. At the top, each slice is charged with its own signed-off power, SRAMs included.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - planned cells (settles ``PENDING``)
     - 24,000
     - 16,000
   * - SRAM area
     - 4 x 1,404 um2
     - 4 x 2,793 um2
   * - IR drop share of the 3%
     - 0.5%
     - 2.5%
   * - hold-buffer area
     - under 8%
     - under 10%
   * - SLVT cells
     - at most 25%
     - at most 25%

RTL freeze
----------

The RTL is frozen at commit 3b2e502. It was first frozen at fdd18a7 and opened after the first
full pass for ``PENDING`` from need (design review S7, d9915c7), the firmware install command
(S2, 12a2a49) and the output FIFOs' clock-gate enables taken off the links' ready (2f13b11,
runs/ct_structural_fixes.rst). It was opened again, after the layout of 2f13b11 was signed off,
for two faults of the command path that the bench's ring-rate tests show: a ``TABLE`` read held
the command register for longer than a ring slot (2b02782), and a register read right after a
refused ``OVF_CLEAR`` did not count the refusal (3b2e502). Both mends are in the top. The
slice's RTL differs from that of 2f13b11 only in its assertions' reset check (2660452), which
leaves its netlist unchanged. From this commit on, an RTL change needs a reason from a
report, a review or a failing test, and its commit message gives it.
