Run 029: the kit's extra DRC rules on revision C's layout
=========================================================

Release 1.5's record (run 028) left revision C's extra-rules run unfinished: it was stopped with the machine
before its last decks. The machine was then replaced, so run 028's build folder was gone. Revision C's layout
was built again on the new machine from ``de92c52``, the commit that records run 028, (build folder a new link to an empty
folder under ``/var/cache``), and the extra rules ran on that layout.

Steps
-----

.. code-block:: text

   13:01  make revc-gds THREADS=4: revision B's and revision C's patched sources, synthesis and every layout
          stage of revision C, in 1 min 28 s
   13:03  make extra-rules-privas_scc_revc (one core), in the background
   13:04  make signoff-revc THREADS=4: scan flush, four-state reset, signoff run signoff/privas_scc_revc.toml
          -j 4: SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, levels, faults), 17 min 31 s
   13:22  the landing test (.ci/run) on a clean clone of de92c52 with an empty HOME: exit 0 in 418 s
   14:17  the extra-rules run ended: 0 markers, 862 rules, 4,448 s in the drc check

Against run 028's layout
------------------------

Run 028's final DEF could not be compared line by line, since its build folder went with the machine. The
figures that were compared are each the same:

.. code-block:: text

   flow's final report  setup +0.685 slow / +2.250 fast, hold +0.103 / +0.032 ns, 49,740 cells,
                        2,662 clock buffers, 0 router markers, 0 antenna faults: run 027's figures, each the same
   sign-off record      the record check compares the run's 16 figures with runs/signoff.csv, which run 028
                        wrote: each is the recorded value (setup 0.64638 ns, hold 0.027388 ns, power 67.699 mW,
                        wire length 4.2457e+06 um, cell area 1.1524e+06 um2, 53,141 timed endpoints, among them)

The flow runs at a fixed thread count (4 here, as in run 028) and has given the same DEF from the same inputs each
time it was compared (runs 027 and 028), so this layout is taken to be run 028's; the DEF itself was not
compared.

Extra DRC rules
---------------

``make extra-rules-privas_scc_revc`` (sign-off's ``drc`` check with the kit's extra rules, one core):

.. code-block:: text

   privas_scc_revc        0 markers, 862 rules, 4,448 s   gds/wires and gds/cells passed (the GDS holds every
                                                           shape and cell of the database)

Sign-off's verdict of this run is SIGNOFF PARTIAL, as for every ``--only`` run: only ``drc`` ran. The SRAMs are
black boxes to it, and density was not checked (the block carries no fill). The run took 4,448 s, against 10,226 and
11,007 s for the two changed levels' runs in run 028, which shared the machine with the release's sign-off runs
for most of their time; this one shared it with one sign-off run and the landing test for its first 19 minutes.
The number of rules is the same.
