Top, first placements
=====================

The top RTL (5,245 flip-flops, 45 of them in synchronizers) was placed with the four slices
as macros, each timed by the placed slice's views (``ct_slice_slow.lib``, ``ct_slice_fast.lib``
and the abstract ``ct_slice.lef``, written one corner a session), on the 406.5 x 314.3 um die
derived in ``README.rst``.

First run: scan enable at the full clock
----------------------------------------

Two things stopped the first run.

* The global-placement check failed on 16 unconstrained endpoints, ``scan_out[15:0]``. The
  slices tie their scan outputs low until the chains are stitched, so their views have no arc
  to these pins. The check now takes an ``UNCONSTRAINED_WAIVER`` (``scan_out*`` in
  ``flow/ct_top/config.mk``), and fails once the pattern matches nothing, so that the waiver
  goes when the chains come.
* The setup repair after detailed placement stopped at -66 ps on 1,429 endpoints, all of them
  ``SE`` pins. The placer had buffered ``scan_en`` to 5,200 scan flops as one long chain across
  the die::

     200.0  200.0 v input external delay
      ...   ten BUFx6f in series, placeXXXXX
     989.1 v u_command_fifo/g_entry[2].value[17]$_DFF_P_/SE
    -106.2   slack (VIOLATED)

  The interface note calls ``scan_en`` and ``test_mode`` static, and the only test mode runs
  both clocks at 10 ns. In ``func`` we bound their paths by ``set_max_delay 9430`` (ten core
  periods) instead of a single core period; the ports stay free, so the flow still repairs the
  shift paths, and their hold checks stay as they are.

Second run
----------

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - WNS before the setup repair
     - -173.0 ps (1,429 endpoints)
     - -47.8 ps (126 endpoints)
   * - WNS after it
     - -66.2 ps, repair stopped
     - +2.6 ps
   * - TNS
     - -30,928 ps
     - 0
   * - hold (ideal clocks, fast)
     -
     - +8.1 ps

The second run passes ``top-gpl``, ``top-check`` and ``signoff run --early`` on
``3_place.odb`` (SIGNOFF PARTIAL), given the slice as a ``[[macro]]`` with its views and the
shift-mode port budgets of the links and the ring in a scratch configuration.

The path that set the WNS before the repair runs from the table writer's target register
through the backend table's read select back into the writer (``u_table_writer/target[12]`` to
``u_table_writer/read_data[6]``, 17 levels, 936 ps). It is met after the repair, with no margin.

Not checked
-----------

Hold is with ideal clocks, and the slice views come from the placed slice, so the slices'
clock latency is not in them yet. The power grid is built but its drop was not analysed, and
the ``-cut_pitch`` values on the M5-to-M8 and M8-to-M9 vias wait for the first DRC run.
