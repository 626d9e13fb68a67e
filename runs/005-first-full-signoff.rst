Run 005: first whole sign-off runs on the frozen layout
=======================================================

Two whole ``signoff run`` passes on the frozen layout were stopped before their decks finished, once their faults
were known, so that the fixed layout could be signed off in the time left. They decided four changes.

First pass (layout of run 004 on the frozen placement, commit ``00bc182`` flow):

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": fm_req_len[0], ...
   FAIL  crossings    8 of 11 items passed
           fail other/core_rst_n: core_rst_n, ring_rst_n: matches no crossing that an earlier entry has not taken
           fail reset/core_rst_n: u_guard_reset.f3: matches no crossing that an earlier entry has not taken
           fail synchroniser/core_rst_n: core_rst_n, ring_rst_n, u_core_reset.f1, u_guard_reset.f1: matches no crossing ...
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[7]
   PASS  slack        36 of 36 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

* ``fm_req_len`` is constant by design (every request is one tile of 48 beats) and is now listed under ``[[allow]]``.
* The crossing list had entries that matched nothing: the shift mode is not searched, the guard's third flop is not
  a sink of the raw reset, and the reset entry already takes the pins' data paths into the first stages. They are gone.
* Setup repair after the clock tree had taken the buffer off ``scan_in[7]`` again. The port buffers are now kept as
  placed (``flow/cts.tcl``).

Second pass (port buffers kept, ECO hold margin 0.1 ns):

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_window.bank[6].u_sram.u_macro/A_DIN[45] 0.6413 ns (at most 0.5952)

* The ECO had read +0.051 ns of hold where the finish stage read +0.022 ns, so its hold margin went from 0.05 to
  0.1 ns. The delay cells it then put right at bank 6's data pins broke their slew limit. ``flow/eco.tcl`` now repairs
  design rules after hold, which took three buffers.

Not reached in either pass: routing, IR drop, DRC and LVS on the frozen layout, and the mutants. Run 006 has them.
