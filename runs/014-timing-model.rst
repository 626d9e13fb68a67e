Run 014: revision B's timing model at ``fm_rsp_valid``
=====================================================

Run 012 left ``make check-model RUN=privas_scc_revb`` failing at one port. The model's hold at ``fm_rsp_valid``
lay 34.7 ps (slow) and 15.8 ps (fast) below the flat layout's, against the check's tolerance of 10 ps, and every
other port of both revisions lay within 7.7 ps. This run found the cause on the views of release 1.0's revision B (rebuilt
from a clean checkout of ``86d577b``, the same layouts as run 012) and checked the fix there and on the layouts of
run 016.

Cause
-----

The input reaches 17 endpoints in hold at the slow corner: registers of the window and the frame-memory guard,
and three clock gates. The worst
is ``u_window.gather_beat[1]``, through an input buffer, two inverters, ``_28244_`` (nand4), ``_39056_``
(a22oi) and ``_39057_`` (inv), with the register's clock at 1.836 ns. The model's hold table at that point (zero
slews, data falling) asks 1.1416 ns, the flat timing 1.1069 ns. We timed the same path in three sessions on
the same netlist, SPEF and constraints:

.. list-table::
   :header-rows: 1

   * - Timer
     - Clock at the register (ns)
     - ``_39056_`` A1 to Y (ns)
     - Hold slack (ns)
   * - OpenSTA (``make check-model``'s flat timing)
     - 1.8355
     - 0.1050
     - -0.3539
   * - OpenROAD (sign-off's timer)
     - 1.8355
     - 0.1050
     - -0.3539
   * - the router, in the session that writes the model
     - 1.8361
     - 0.0759
     - -0.3886

The model matches the timer that wrote it, to the picosecond. The difference sits in one arc. ``report_dcalc``
in the router's session shows the same table value (0.1103 ns before the 0.95 derate) and then a correction
"Inputs that switch together: delay -0.0307". In revision B ``fm_rsp_valid`` reaches two inputs of that a22oi
through its fanout, and the router's timer by default counts inputs of a gate that carry one signal as
switching together, which shortens the gate's min delay. OpenSTA and OpenROAD time the inputs one at a time, so
sign-off sees the longer delay.

OpenSTA's own ``write_timing_model`` is no way out: on the same session it wrote the same table with and
without the 5% derates (hold 0.9939 ns at that point), so its model would be 113 ps optimistic against the
derated flat timing.

Fix
---

The views are written with the sign-off timer's rule. ``tools/view_hooks.tcl`` sets the router's option for it,
and ``flow/write_liberty.tcl`` reads the hook before it writes the model. The layout stages keep the default,
which keeps hold repair on the safe side.

Result
------

On release 1.0's revision B, a model written with the sign-off rule asks 1.1076 ns of hold at that point, and
reads a slack of -0.3546 ns against the flat timing's -0.3539 ns, 0.7 ps apart. On the final layouts of run 016
(``make check-model`` of both revisions):

.. list-table::
   :header-rows: 1

   * - Revision, corner
     - Largest difference, run 012
     - Largest difference, run 016
     - ``fm_rsp_valid`` hold, run 016
   * - A, slow
     - 7.7 ps (``ring_in_data[3]`` hold)
     - 4.1 ps (``pix_ready`` setup)
     -
   * - A, fast
     - 1.9 ps (``ring_in_data[1]`` hold)
     - 1.8 ps (``ring_in_ready`` setup)
     -
   * - B, slow
     - 34.7 ps (``fm_rsp_valid`` hold)
     - 5.9 ps (``pix_ready`` setup)
     - 0.8 ps
   * - B, fast
     - 15.8 ps (``fm_rsp_valid`` hold)
     - 2.2 ps (``cs_data[27]`` setup)
     - 0.1 ps

All four comparisons pass (MODEL PASS), and the row ``privas_scc_revb_model`` is gone from ``signoff/pending``.
The largest differences left are at outputs' clock-to-output, where the model is up to 5.9 ps early.
