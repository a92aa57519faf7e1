Verdigris-CT testbench
======================

The top-level testbench ``ct_top_tb`` drives ``ct_top`` (instance ``dut``) at its ports only. It
plays the parser on the lookup, result and exception links and the firmware on the register
ring, and a reference model written from the interface note predicts every result word,
every exception word, every register read and every ring slot. A run passes when its last line
is ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with the lookup, edge and field
concerned and ends the run.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/ct_model.sv``
     - package ``ct_model``: both CRCs, the slice tables, pending entries, write buffers,
       overflow and mark bits, backend banks, registers, counters and the scoreboard
   * - ``tb/ct_top_tb.sv``
     - bench top ``ct_top_tb``: clocks, resets, parser driver, ring node model, firmware,
       monitors and the runs
   * - ``tb/pending_depth.py``
     - search of every reachable state of one slice's pipeline, write buffer, pending table and
       credits, for the deepest pending table (see Pending table depth)

Clocks and resets
-----------------

``clk`` takes its period from ``+period_ns`` (0.943 ns at sign-off), split into whole
picoseconds. ``ring_clk`` runs at 4.0 ns with a phase offset drawn from the seed, so every seed
meets the crossing at another phase. Every run starts with both resets low for 40 ns from
the simulator's initial state, longer than the 32 ns that the interface note asks in the
functional mode (Resets). No core output is judged before the fifth
``clk`` edge and no ring output before the sixth ``ring_clk`` edge. The scan inputs are held
at 0.

A reset pin changes at a random point inside a clock period. The bench records the time of each
change and derives, for every later sample, whether the reset has certainly acted, certainly
not, or may have. Only the certain cases are judged.

Firmware
--------

Firmware runs in one process of the bench and sends frames with ``hop`` 0. Every group of core
requests ends with a read of ``RING_DROPS``, which is answered in its own slot, so the rise of
the counter tells how many requests of the group were dropped. A group with a drop is sent again
when that is harmless (table loads), and a single command is repeated until it is taken. A write
whose execution time matters (``CTRL``, ``AGE_LIMIT``, ``EPOCH_SHIFT``, ``OVF_MARK``,
``OVF_CLEAR``) is followed by a read of ``STATUS``, so it executed between its own slot and the
arrival of that response. These two clk edges bound the command in the model. After
``OVF_MARK`` the ``EXCEPTIONS`` read is sent only once that response has arrived, as the
interface note requires.

The table load streams groups of sixteen writes and adapts the number of writes between idle
slots to the drops it sees. With the present RTL it settles at sixteen, and 8,192 entries take
about 37 us. Bring-up follows the firmware sequence of the interface note: wait for
``RING_STATUS`` bit 1 to clear, which also ends the dropping of core requests after a core
reset, check the reset values, write ``EPOCH_SHIFT`` and
``AGE_LIMIT``, load the shadow bank, flip, optionally load the other bank, clear every overflow
bit and set ``CTRL.enable``.

How the model predicts
----------------------

The model takes the lookup link, both output links and the ring at every edge and works out
when each lookup was issued from what the ports show:

* A lookup transferred at edge t cannot issue before t + 1, and its result enters the output
  stage nine edges after issue. A result that appears after its predecessor has left gives its
  issue edge exactly. One that appears at the edge its predecessor leaves is exact if the
  predecessor was exact and left at once. Otherwise only bounds are known. An exception word
  that appears on a free exception link pins the edge too.
* From the issue edges of all lookups of a slice, the model runs the write buffer of that slice
  by the rule of the interface note: a refresh enters at its verdict (issue + 3), an install at
  the backend's arrival (issue + 6, installs first), and each write is latched at the first edge
  after its entry whose cycle carries no read (issue + 1 of a lookup of that slice).
* The verdict of each lookup is taken on the set as it stands after every write latched before
  issue + 3. A pending entry stays live for a lookup whose read (issue + 1) came before the
  install was latched. This decides follow against hit to the cycle.
* When the issue edges are only bounded (the output links held low), the slice runs in a loose
  mode: writes get latch bounds, and a lookup of a flow whose install may or may not have
  landed may be a follow or a hit. The first hit seen retires the entry for the later lookups.
  Every other field must still match.
* New verdicts read the bank that is active at issue + 4. A flip has an execution window from
  firmware, so a new verdict inside it may take either bank, and each result narrows the window.
  Results on both sides must agree on one flip edge.
* Lookups wait in the model, not in the design, while a command that changes the verdict is in
  flight, so every verdict is judged with the command's window known.
* A lookup whose verdict may meet an ``OVF_CLEAR`` of its set is an exception if the verdict came
  first, and otherwise whatever the cleared set gives. A result other than an exception places
  the clear before the verdict, so the clear must be accepted. An exception that the cleared set
  would have made new clears the mark, so the clear must be refused.

The epoch is not visible at a verdict, so the model keeps it by calibration. After
``EPOCH_SHIFT`` is written with a short period the bench reads ``EPOCH`` back to back until it
steps, which bounds one boundary to about 30 edges, and later boundaries follow every
2^k cycles. The window is widened by two edges before and three after for the slices' registered
copy. A lookup whose verdict would fall inside a boundary window is held back by the driver.
Runs with long epochs (k = 20) keep epoch 1 from the reset until 64 edges before cycle 65,536,
where the default k could still step it, and pass that edge only after reading ``EPOCH``.

Checks
------

* Every result: all eight fields against the model, in lookup order.
* Every exception word: equal to its lookup word, in order among exceptions, with no extra word.
* Latency: no result earlier than L = 10. A lookup with no reason to wait (predecessor issued,
  no write of its slice queued or latched within four edges, fewer than 13 words or lookups
  in flight per output FIFO, fewer than ``PENDING`` credits of its slice in use, no install
  issued within six edges) must leave the merge at t + 10.
* Pending depth: at the end of every run, no slice has held more than ``PENDING`` entries at
  once, so every new verdict found a free entry. The model rebuilds each entry's lifetime from
  the issue edges (see Pending table depth), so the check needs no signal inside ``dut`` and runs
  unchanged on netlists. Entries whose allocation or install edge is only bounded are left out.
* ``lk_ready`` is high at every edge after the input buffer has been empty for two edges,
  once ``CTRL.enable`` is set and the sweep is over.
* Hold: ``rs_data`` and ``ex_data`` stay fixed and the valid stays high until the transfer.
* The handshake outputs change only at ``clk`` edges, and ``ring_out`` only at ``ring_clk``
  edges.
* ``lk_ready``, ``rs_valid`` and ``ex_valid`` are low from the fourth edge after ``rst_n`` falls
  until the reset ends.
* ``lk_ready`` is high only after ``CTRL.enable`` was written with 1, and it is low once a write
  of 0 has executed.
* Reads of the table, ``CTRL``, ``STATUS``, ``AGE_LIMIT``, ``EPOCH_SHIFT``, the staging
  registers, the reset values and unused addresses must match exactly. ``STATUS`` bit 1 must
  read 1 in a read executed more than 320 edges after ``rst_n`` rose, which allows the 256-cycle
  sweep 64 edges for the synchronizer and the credits. ``STATUS.install_busy``
  is judged wherever the install's issue edge puts the whole read window on one side of its
  outcome edge. ``EPOCH`` and the result counters must match some edge of
  the read's execution window, and ``CLEARS_REFUSED`` must agree with the clears whose outcome is
  known. ``INSTALLS_DONE``, ``INSTALLS_PRESENT``, ``INSTALLS_REFUSED`` and ``INSTALLS_DROPPED``
  must match the model's installs whose outcome edge (issue + 8) falls before or inside the
  window.
* Every ring slot is checked. Idle slots carry zeros, requests with ``hop`` above 0 leave with
  ``hop`` less one, and responses and reserved frames leave unchanged whatever their hop.
  Ring-local reads are answered in their own slot. Core responses use only idle or consumed
  slots, in request order and within 120 slots.
* ``RING_DROPS`` must lie between the drops that are certain and those that may have happened. A
  request to the core is certainly dropped during a core reset and after it, until a
  ``RING_STATUS`` read returns bit 1 at 0. A ring reset that ends while the core is out of
  reset, or may be, leaves the drops of that window uncertain, because the interface note does
  not say whether a ring reset ends the window.
* ``RING_STATUS`` bit 1 follows the core reset. Bit 0 reads 1 after every core reset and 0
  after the read that follows its end. Whether a read during the reset clears bit 0 for good is
  taken from the second read inside the first reset that sees two, and then held to.

Runs
----

Each run is a separate simulation, and the plusargs below are the whole list.

.. list-table::
   :header-rows: 1

   * - plusargs
     - content
   * - ``+test=workload``
     - 2,048 new flows, then 16,384 lookups back to back with both output links ready. Of these,
       15 in 16 come from installed flows at random with any service and 1 in 16 are new. Prints
       ``FIGURE lookups_per_kcycle``.
   * - ``+test=pressure``
     - Random back-pressure with bursts on both links over 4,000 lookups, where hot sets give
       exceptions and recent flows give follows. ``rs_ready`` is then held low until issue stops
       (16 to 20 lookups outstanding), and ``ex_ready`` likewise with only exceptions offered.
   * - ``+test=follow``
     - New flows in set 0 of every slice and the all-zero tuple straight after reset, which
       must take way 0. A new flow repeated 1 to 20 lookups later in every slice, five new flows
       in one set, bursts of 16 new flows to one slice with repeats right behind, and 2,500
       lookups biased to recent flows. With bank 1 active, every slice then takes two bursts of
       26 new flows back to back, each with one or two follows right behind it and a hit of an
       established flow after every fourth one. The flows go to sets in pairs, with the pairing
       shifted by one in the second burst. A second new flow of a set follows the first after 0
       to 8 follows of it, around the latch of the first install. Three rounds of eight new
       flows go to sets whose other three ways hold established flows, which must hit while
       the entries claim way 3. In every slice, eight more such sets take their new flow behind
       zero to seven new flows of other sets, so that each of the eight entries claims way 3 in
       turn, and the three established ways hit one to three lookups later. Twelve rounds of
       ten new flows back to back in every slice then hold the pending table at its deepest. The
       issue span of one burst pattern is compared before and after in every slice, and the
       stall before must equal the state search's. Prints ``FIGURE max_live_pending``,
       ``FIGURE max_held_pending`` and ``FIGURE burst_issue_stall_cycles``, and fails if no
       slice held ``PENDING`` entries at once.
   * - ``+test=aging``
     - With ``AGE_LIMIT`` 3 and 512-cycle epochs: full sets with ways refreshed in different
       epochs, eviction of the oldest aged way, a soak of hits and new flows in 16 sets over six
       epochs, and ages taken across the epoch wrap from 255 to 1. In four more sets filled
       before the wrap, all ways but one (way 0, 1, 2 or 3) are refreshed after it and left to
       age for three epochs, and the next new flow must evict the way from the last lap. In
       two sets per slice whose four ways have aged, a hit of way 0 queues a refresh, and a new
       flow of the set one or two lookups later must take way 1, since the queued refresh holds
       way 0. Then ``AGE_LIMIT`` 0, where only pending claims and queued writes spare a way.
   * - ``+test=directed +then=install``
     - The check-value flow of the interface note (R8). R1: twelve back-to-back hits after an
       epoch step and a flip, with one refresh, so that later evictions spare the flow. R2: a
       new flow at one lookup in four over five epochs with a competing new flow, and a burst
       that shows the pending table drained. The firmware install cases follow in the same
       run (see Firmware install), which keeps the bench at twelve runs.
   * - ``+test=overflow``
     - R3 in full. Sixteen full sets with their overflow bit set (three per slice, and set 122
       in every slice where it is still free) are left to age for two epochs, marked and
       cleared one by one, and each then takes a new flow in way 0. A clear refused after an
       exception since the mark. Ten new flows are sent at offsets around an ``OVF_MARK`` and
       six around an ``OVF_CLEAR``. With ``AGE_LIMIT`` 0, 24 trials each overflow one set, mark
       it and send a new flow of the set at one of four offsets from a ring edge as the
       ``OVF_CLEAR`` executes. After ``OVF_CLEAR`` of every set, 64 refused clears in
       consecutive slots must all be executed and counted, with no drop. A refused clear with a
       ``CLEARS_REFUSED`` read in the next slot is then sent once in each of 64 phase buckets
       of the ring edge against ``clk`` (14.7 ps wide at 0.943 ns), and 32 clears alternate
       with such reads in consecutive slots. Every read must count the clears ahead of it.
   * - ``+test=table``
     - Read-back of the shadow bank. Four runs of 16 reads of consecutive entries (from
       0x0100) in consecutive slots, and 48 writes from entry 0x0400, each read back in the
       next slot. Every read must return the entry's value, or the one just written, and
       nothing may be dropped. R7: two entries of one row, and a write that replaces the
       entry. A shadow write, a flip and a write in ring order, then a new flow on that entry.
       Six flips under traffic of new flows, read-only and unused addresses, field masks, and
       ``CTRL.enable`` cleared and set under traffic.
   * - ``+test=resets``
     - R4, R6: a core reset alone in mid-traffic with back-pressure, a read during the reset
       dropped and counted, the reset values, the full firmware sequence and the first lookup
       as ``lk_ready`` rises. A ring reset alone under back-to-back lookups, with frames in
       every slot after its release. Both resets together, with ``STATUS`` read in every other
       ring slot from 290 to about 390 edges after the core reset, so that a sweep that ends
       late fails the check of ``STATUS`` bit 1.
   * - ``+test=reset_sweep +seed=1`` / ``2`` / ``3``
     - R5: a core reset, a ring reset, or both, at the minimum length, asserted at every offset
       from -3 to 14 clk cycles after a burst of four commands (table write, flip, two table
       writes) reaches the ring input. Afterwards both entries in both banks and the bank select
       must be explained by one prefix of the burst.
   * - ``+test=ring``
     - 400 frames for other nodes, responses and reserved frames of every hop, and ring-local
       reads. Core reads whose responses wait behind 30 frames. Floods of 48 writes and 32
       reads, and runs of reads behind a full response FIFO, where every request lands or is
       counted as dropped. Requests and two ``RING_STATUS`` reads during a core reset, and a
       ring reset that clears ``RING_DROPS``.

Known limits
------------

* The exact edge at which a command executes is not visible at the ports. The bench therefore
  cannot tell a query in the same cycle as a flip from one a cycle later, nor an exception in
  the same cycle as an ``OVF_MARK`` or ``OVF_CLEAR`` from one a cycle away. These races are
  swept by offset and judged for consistency: the bank of every result, and an accepted clear
  only when the ``EXCEPTIONS`` read after the mark counted every racing exception and no racing
  lookup of the set is an exception that the cleared set would have made new.
* ``lu_hold`` and the credits are internal. Issue timing is checked only where no write, credit
  or FIFO limit can apply, and the credit state by comparing the issue span of one burst pattern
  before and after a case. A wait for a credit and a wait for ``lu_hold`` look the same at the
  ports, so the burst figure counts both, and the state search splits them.
* By the latch rule and the observed reads, more than four writes are sometimes queued in one
  slice under bursts of new flows. The bench's model counts such edges and prints a note, but it
  does not check the six-entry bound of the interface note (Write buffer). An overflow of the
  buffer fails the RTL's own assertion (``no_overflow`` in ``ct_slice_write_buffer``), and that
  no write is lost is checked by the lookups that follow.
* The epoch boundary is known to about 35 edges, so lookups pause around each boundary in the
  short-epoch runs, and runs with back-pressure use long epochs.
* Outside the overflow run's clear trials, the new flows after a clear are sent once the
  ``STATUS`` read that follows it has returned.
* The floods of the ring run accept a request that is dropped and counted, although only the
  reads behind a busy ring, whose responses wait for idle slots, may fill the command FIFO
  under the interface note. The streams of the table and overflow runs, on an otherwise idle
  ring, fail on any drop.
* Each clear-and-read trial of the overflow run samples one phase in its 14.7 ps bucket, so
  a fault confined to a narrower band of phases can be missed.
* The table read of a request that loses the race with a core reset may or may not answer, and
  a command in the crossing at a reset may or may not execute. These are resolved by reading
  the affected state back.
* Gate-level runs are judged like RTL runs. Banks after a core reset are taken to keep their
  contents, as the interface note states, and a result from an entry never written fails.

Pending table depth
-------------------

Each slice has ``PENDING`` = 8 pending entries and as many credits. A lookup spends a credit at
issue. The credit comes back on ``lu_credit`` at the verdict edge of a lookup that allocates
nothing, or at the edge at which the lookup's entry is freed. The top registers ``lu_credit``,
adds it to its counter at the next edge and loads the issue permit from the counter, so a
returned credit can be spent by the issue three edges after it left the slice. Every held entry
and every lookup between issue and verdict holds a credit, so with credits equal to entries a new
verdict always finds a free entry, whatever the latency.

The model knows the allocation edge and the install latch edge of every entry whose issue is
exact. An entry is live from its allocation through the edge after its install latches, and it
is freed at the second edge after that or at the fourth after the verdict of its last follow,
one entry per edge. The follow run prints the most entries held and live in any slice, and it
fails if no slice held ``PENDING`` entries at once. Every run fails if a slice held more.

.. list-table::
   :header-rows: 1

   * - figure
     - follow run
     - state search
   * - ``max_held_pending``
     - 8
     - 8
   * - ``max_live_pending``
     - 7
     - 7
   * - ``burst_issue_stall_cycles``
     - 10
     - 10

At the present latency ``lu_hold`` alone caps the depth at the same eight. Once a write is
queued, every read raises ``lu_hold``, so the slice takes at most two lookups in any four cycles
and every cycle without a read latches one write. Each lookup queues at most one write, so from
then on the buffer drains at least as fast as it fills. Back-to-back new flows into an empty
buffer get eight lookups in before the first install latches, and after that the entries are
freed as fast as they are allocated. Refreshes queued ahead of the installs do not deepen the
table, because each refresh takes a read that a new flow would have used. A follow keeps its
entry up to three edges longer but also takes a read. The backend response comes a fixed three
edges after the verdict, a flip changes only the bank, and a core reset empties the table. The
ten back-to-back new flows of the follow run's deepest rounds reach the eight entries in every
slice.

``tb/pending_depth.py`` visits every state that one slice can reach with any mix of new flows,
refreshing hits, other hits, follows of any live entry and idle cycles. It models the credit
counter, the return path above and the lookups in flight, and checks in every state that the
credits in the counter, on their way back, in flight and in held entries add up to the total.
It runs at the present latency and with one wire stage added on the query or response path,
which brings the backend response and the follows' result stage one edge later. Each case is
also searched with unlimited credits, which gives the depth that ``lu_hold`` alone allows.
The script exits with 1 if a new verdict finds every entry held, if more entries are held than
the table has, or if the write buffer overflows.

.. list-table::
   :header-rows: 1

   * - latency
     - credits
     - states
     - most held
     - most live
     - new verdicts with the table full
     - write buffer overflowed
     - burst stall (edges)
   * - L
     - unlimited
     - 250,392
     - 8
     - 7
     - not checked
     - never
     - 8
   * - L
     - 8
     - 507,994
     - 8
     - 7
     - 0
     - never
     - 10
   * - L + 1
     - unlimited
     - 1,290,114
     - 9
     - 8
     - not checked
     - in 226 states
     - 8
   * - L + 1
     - 8
     - 1,990,211
     - 8
     - 7
     - 0
     - never
     - 10

With unlimited credits one more wire stage lets nine new flows in before the hold, and it also
overflows the six-entry write buffer. Eight credits keep both within bounds at either latency.
With seven entries and eight credits (``--entries 7``) the search finds two states in which a
new verdict meets a full table and exits with 1.

The burst stall is the number of edges that 16 back-to-back new flows to an idle slice wait at
issue, that is their issue span less 15. The follow run measures it on every slice, prints
slice 1 (``FIGURE burst_issue_stall_cycles``) and fails if any slice differs from the search's
10 edges, or if its span after the deep rounds differs from the span before. A credit that
leaks or an entry freed twice shows in that slice's span. Of the ten edges, eight come from
``lu_hold`` and would be there with any number of credits, and two are waits for a credit. The
sustained workload spreads its new flows over the slices and still gives 995 lookups per
1,000 cycles.

Firmware install
----------------

The install cases run after the directed run's own cases, with 512-cycle epochs and
``AGE_LIMIT`` 2. Firmware writes the seven key words and the backend in one group, then
``INSTALL`` with a ``STATUS`` read behind it, and reads ``STATUS`` until ``install_busy`` is 0
before it reads the four install counters and ``EXCEPTIONS``. Every case checks the counters
against its own count, the model's outcome (done, present or refused) and way, and the backend
of later lookups of the key. The model takes the outcome from the install's verdict on the set
with the overflow bit ignored: a follow or a hit is present, a new verdict is done, and an
exception is refused, which sets the set's overflow bit and clears its mark bit.

An install shows nothing at the ports, so its issue edge is taken from the lookup link. Each
install runs inside a stream of lookups that never wait on their own account, which are
exceptions of overflowed sets in the other three slices. The install takes the issue slot, so
the first edge after the ``INSTALL`` was sent at which the stream issued nothing is the
install's issue edge. The bench needs no signal inside ``dut``, and the cases run unchanged on
netlists. Every install found this way also calibrates the ring timing: its execution edge is
``ring_cyc[slot + k] + c`` for one pair ``(k, c)``, which places an install that no stream
can show.

.. list-table::
   :header-rows: 1

   * - case
     - content
   * - aged and free ways
     - An overflowed set whose way 1 is the only one not refreshed takes the install in way 1
       with the evicted flow gone, and the overflow bit stays set. A set with two ways used takes
       it in way 2. An overflowed set in which only way 0 is aged takes it in way 0.
   * - present
     - A key already in a way is present with another backend. Its next lookup hits with the
       way's own backend.
   * - refused
     - A set of four young ways without its overflow bit is marked, and the install is refused.
       The ``OVF_CLEAR`` that follows must be refused, since the install cleared the mark. Once
       every way of the set has aged, the flow's next lookup is still an exception, which only
       the overflow bit set by the install explains.
   * - race with its own key
     - In four sets the key is looked up every second or third lookup of the stream. Lookups
       issued before the install are exceptions, and the ``EXCEPTIONS`` read after
       ``install_busy`` falls must count every one of them. The first lookup after the install
       follows within three edges with the installed backend and bank 0 while bank 1 is active,
       and later ones hit.
   * - hand-back (review S2)
     - Two flows that firmware holds in an overflowed set are installed, the set is marked and
       cleared, and the next new flow of the set takes an aged way that the installs left. The
       installed ways are younger, so the choice also checks their age.
   * - credit wait (review C1)
     - Eight new flows of the install's slice are issued just before the ``INSTALL`` executes,
       so the install waits for a credit. A second install is written as soon as
       ``install_busy`` reads 0. The case is repeated at later offsets until the install is
       issued later than the ring timing places it for an idle slice.
   * - busy and staging
     - A second ``INSTALL`` right behind the first is dropped and counted. A write of
       ``INSTALL_KEY0`` right behind ``INSTALL`` leaves the copied key alone and reads back.
   * - links held low
     - With ``rs_ready`` and ``ex_ready`` low and issue stopped, the install is still counted and
       ``install_busy`` falls. Its issue edge comes from the ring timing.
   * - ring reset
     - ``INSTALL`` one to three ring edges before a ring reset, with the stream running. It is
       executed exactly when the stream shows its issue, and the counters must agree.
       ``STATUS.enable`` must still read 1 after the reset.
   * - core reset
     - ``INSTALL`` three ring edges before a core reset. A write of ``AGE_LIMIT`` sent well after
       the reset but before ``RING_STATUS`` is read must be dropped and counted, and the same
       write after that read must be executed. The counters and staging registers read 0, and
       the flow is new.
   * - start-up install
     - After that core reset, once the sweep is done, a flow is installed before ``CTRL.enable``
       is set, as the start-up sequence does. Its issue edge comes from the ring timing. The
       install is done in way 0, and the flow's first lookup after the enable hits or follows
       with the installed backend.

Known limits of these cases:

* No overflowed set can have a free way, because the overflow bit is set only when every way is
  held, a held free way is always written, and only the sweep frees a way. The free-way case
  therefore uses a set whose overflow bit is clear.
* The stream leaves the install's own slice alone except for lookups of the key, so an install
  that meets new flows of its slice in the same cycles is only reached in the credit case.

Mutants that no input reaches
-----------------------------

These slice mutants change nothing at the ports:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``merged_free`` of way 0 held at 0 while a write is forwarded
     - Ways fill from way 0 up, installs are latched in verdict order and no way is freed again
       outside the sweep, so a write to any other way of the set finds way 0 already used.
   * - ``merged_free`` that ignores the forwarded way
     - A write to a way that the read shows as free can only be an install. Its pending entry is
       still live in that cycle and claims the way, so the verdict holds the way anyway.
   * - ``res_bank`` taken from the pending entry for every kind
     - The merge passes the bank only for new and follow results, which take it from the entry
       anyway.

Mutants that survive
--------------------

Two top-level mutants survive the bench on the RTL of 3b2e502. Both are reachable, so each is
a miss of the bench, not of the design:

.. list-table::
   :header-rows: 1

   * - mutant
     - what the bench lacks
   * - 9: the refresh-queued way compare of one way held at 0, in ``ct_slice_write_buffer.sv``
       of slice 2
     - a new flow of a set while a refresh of that same way is still queued. The aging run
       covers way 0 only, and the mutant most likely sits on the compare of another way.
   * - 14: bit 5 of the sweep's remaining count inverted, in ``ct_slice_sweep.sv`` of slice 2
     - a check that fails when one slice ends its sweep late. The ``STATUS`` reads of the
       ``resets`` run after a core reset do not catch it, so its effect is not yet understood.
