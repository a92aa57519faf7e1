Reset-check block in one header
===============================

Twelve modules carried the same four-bit shift of the inverted reset and the ``reset_seen``
flag that their assertions wait for. The block now stands once, as the ``CT_RESET_SEEN(clock,
reset)`` macro in ``rtl/ct_reset_seen.svh``, and each module expands it with its own clock and
reset (``write_clk`` and ``write_rst_n`` in the asynchronous FIFO, the synchronized
``core_rst_n`` in the top). ``ct_ring_node`` keeps its ``reset_seen``, which is a bit of
``RING_STATUS`` and not a check.

Only assertion support changed, so we required the synthesized netlists to stay identical. A
module instance, the same instance under ``ifndef SYNTHESIS`` and an interface each changed
the order of the wires left after the first clean-up, and with it the mapping of several
modules (14,678 or 14,681 cells against 14,677 in the slice). The macro builds the same objects
as before, and both levels synthesize to the same netlist, from the flow's own synthesis in two
build folders of the same checkout, before (f1a4c71) and after the change:

========  ======  ===============  ============  ======  ==========
level     run     ``1_2_yosys.v``  SHA-1         cells   area (um2)
========  ======  ===============  ============  ======  ==========
ct_slice  before  2,127,180 B      e68827cf7c35  14,677  7,619.99
ct_slice  after   2,127,180 B      e68827cf7c35  14,677  7,619.99
ct_top    before  3,971,374 B      3f940c16de1b  27,353  47,661.76
ct_top    after   3,971,374 B      3f940c16de1b  27,353  47,661.76
========  ======  ===============  ============  ======  ==========

``cmp`` found both pairs identical, and so are ``1_synth.sdc`` and the canonical RTLIL. The top
was synthesized on the slice's early views of the frozen slice's build. After the change the
four-state simulation passed at both levels (three seeds each), and ``signoff run --only
design,bench`` passed at both (design 14 of 14, bench 15 of 15 and 16 of 16). An assertion
weakened on purpose in a scratch copy (``credit_bound`` with ``<`` for ``<=``) fired at 291 ns
in the bench's workload run, after the reset, so the shared flag still enables the checks.
The four-state simulation does not evaluate concurrent assertions; it passed on that copy as
well, and says nothing about them.

Icarus, which the four-state simulation uses, finds an include only in its working folder, so
the file lists name the header right after the package and each module includes it only while
the macro is undefined. ``flow/scripts/rtl_files.py`` keeps a hardened block's file in the top's
list when another file includes it, so that the top's synthesis key sees the header.

Not rerun on this change: coverage, mutants, gate-level simulation, equivalence, scan shift and
the self-tests of the simulations.
