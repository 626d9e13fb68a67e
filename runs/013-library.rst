Run 013: the final layouts of release 1.0 on both Liberty releases
==================================================================

Release 1.0 was signed off on the flow platform's copy of the cell Liberty, ``sg13g2_stdcell`` release 0.1.3 of
13 June 2025, while synthesis, the layout flow, the worst-path report and the timing models read the kit's own
files, release 0.1.4 of 4 November 2025. Run 012 saw the worst paths come out 25 to 200 ps worse when timed again
on the kit's files and left that open. This run times the final layouts of both revisions, as ``make signoff``
built them from a clean checkout of ``86d577b`` (the sources of release 1.0), on each release with the same
parasitics and constraints, to find where the difference comes from.

How it was run
--------------

``make library-timing`` (``scripts/library.mk``) reads each final DEF with the flow platform's LEFs, one set of
Liberty files, and sign-off's own SPEF and effective SDC of each mode and corner, in OpenROAD, which is sign-off's
timer. The platform set is the platform's cell file with the platform's single-port SRAM view and the kit's
two-port view, which the platform lacks. The kit set is ``signoff/libraries.toml``. ``scripts/library_report.py``
puts the 24 sessions side by side, and ``scripts/liberty_compare.py`` compares the files table by table.

The platform set gives sign-off's own figures of run 012 to the picosecond in every mode and corner of both
revisions (revision B's hold in ``shift`` at the fast corner reads +0.076 against sign-off's rounded +0.077), so
the session itself adds nothing. One slip in ``scripts/worst_paths.tcl`` came out on the way: sign-off writes its
effective SDC in fF, and the script read it in the library's pF, so its port loads were a thousand times too
large. None of run 012's worst paths ends at a port, and the script now sets the unit first.

What differs between the files
------------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Delay tables
     - Transition tables
     - Check tables
     - Pin capacitance
   * - slow
     - 94 of 511 changed, 4.2 ps at most
     - 94 changed, 14.7 ps at most
     - 13 of 177, 2.7 ps at most
     - ranges on 771 of 824 values, median 9.6% from the nominal
   * - typical
     - 94 changed, 3.8 ps at most
     - 92 changed, 3.1 ps at most
     - 9 changed, 3.0 ps at most
     - ranges on 769, median 10.5%
   * - fast
     - 94 changed, 1.4 ps at most
     - 94 changed, 6.6 ps at most
     - 4 changed, 2.8 ps at most
     - ranges on 770, median 10.8%

In release 0.1.3 every ``rise_capacitance_range`` and ``fall_capacitance_range`` is one value, the nominal
capacitance. Release 0.1.4 gives real ranges, whose ends lie about 10% from the nominal at the median and up to
65% above it (the clock gate's ``GATE`` pin, ``sg13g2_slgcp_1``). The tables moved by a few picoseconds, mostly on the a21oi, a22oi and nor4
cells. The single-port SRAM views differ only in the limit ``max_capacitance`` of ``A_DOUT``, which the platform's
copy gives as ``6.4e-14`` (pF), and sign-off had already corrected its copy to the kit's 0.064 pF. Their timing
tables are the same.

Timing on each release
----------------------

Worst slack in ns, release 0.1.3 / release 0.1.4 (``make library-timing``):

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - A, func
     - +0.446 / +0.331
     - +1.690 / +1.613
     - +2.223 / +2.158
     - +0.165 / +0.127
     - +0.095 / +0.065
     - +0.055 / +0.029
   * - A, shift
     - +6.179 / +6.173
     - +6.738 / +6.734
     - +7.046 / +7.043
     - +0.165 / +0.128
     - +0.096 / +0.065
     - +0.055 / +0.029
   * - B, func
     - +0.549 / +0.382
     - +1.645 / +1.539
     - +2.178 / +2.090
     - +0.250 / +0.210
     - +0.142 / +0.110
     - +0.081 / +0.056
   * - B, shift
     - +6.367 / +6.359
     - +6.817 / +6.811
     - +7.079 / +7.075
     - +0.250 / +0.210
     - +0.142 / +0.110
     - +0.076 / +0.046

Nothing misses on the kit's release, but setup loses up to 167 ps at the slow corner and hold up to 40 ps. Among
the 300 worst setup endpoints of revision A at the slow corner the loss runs from 2 to 266 ps (median 53 ps), the
largest at the code lengths of the table builder (``u_builder.code_length[0]``, +1.042 to +0.776 ns). Hold loses 2
to 38 ps at the fast corner (median 19 ps).

Cause
-----

Along the ten worst paths of each path group, the stages that lost most are small cells driving long or
branching nets, and their loads rose with the ranges:

.. code-block:: text

   setup: 4184 stages compared; cells by summed change
     sg13g2_inv_1 A->Y: 515 stages, mean +8.8 ps, load +7.7%
     sg13g2_buf_1 A->X: 613 stages, mean +4.5 ps, load +3.3%
     sg13g2_nand2_1 A->Y: 159 stages, mean +7.9 ps, load +8.2%
     sg13g2_nand2_1 B->Y: 72 stages, mean +12.0 ps, load +10.9%
   hold: 244 stages compared; cells by summed change
     sg13g2_buf_1 A->X: 78 stages, mean -1.4 ps, load -3.7%
     sg13g2_mux2_1 A0->X: 36 stages, mean -2.6 ps, load -5.1%
   largest single stages:
     +30.0 ps setup privas_scc func slow: rebuffer19646 (sg13g2_inv_1 A->Y), load 35.39 -> 38.13 fF
     +24.0 ps setup privas_scc func slow: remap21598 (sg13g2_nor2_1 B->Y), load 86.58 -> 87.98 fF

As the loads show, the timer takes the upper end of each range for setup and the lower end for hold: loads on
setup paths rose by up to 11% and those on hold paths fell by up to 7%. The 25 to 200 ps of run 012 is
therefore the library, and almost all of it the capacitance ranges of release 0.1.4, since the tables alone
moved by a few picoseconds. Nothing else in that retiming differed from sign-off.

Decision
--------

Both revisions are implemented, signed off and modeled on the kit's release 0.1.4 (``signoff/libraries.toml``,
included by both sign-off configurations), and every other reader takes the same files through make. The
layouts of release 1.0 meet every check on it, so no ECO is needed for the library. Run 016 signs off the
layouts of release 1.1 on it.
