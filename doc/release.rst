==========================
Privas-SCC release 1.1
==========================

Release 1.1 hands both revisions of the encoder block to chip integration. Revision A is the encoder without
palette mode. Revision B adds palette mode as an ECO: the RTL patch ``eco/palette_rtl.patch`` on a copy of the
frozen revision A RTL, placed and routed on revision A's floorplan database, so that both revisions share the
outline, pin positions and order, SRAM places and supply grid. The RTL and the testbench are those of release
1.0.

Release commit
==============

The release commit is the one that lands this file with the full record of run 016 (``runs/016-release.rst``).
Its design sources, flow scripts and sign-off configurations are those of commit ``d6cf1c9``, from which run 016
rebuilt both revisions. The commits between the two change the Makefile's ``signoff`` target (revision B's model
check may no longer fail), remove ``signoff/pending``, and otherwise change only documents, pictures, run
records and ``runs/signoff.csv``. Release 1.0 is commit ``6815144`` (sources ``13e1a2f``, run 012).

What changed from 1.0
=====================

* One library release. Both revisions are implemented, signed off and modeled on the kit's cell Liberty
  ``sg13g2_stdcell`` 0.1.4 of November 2025 and the kit's SRAM views, at ``slow_1p08V_125C``,
  ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, named once in ``signoff/libraries.toml``. Release 1.0 was signed
  off on the flow platform's copy of the cells, release 0.1.3, which lacks the pin capacitance ranges and read up
  to 167 ps more setup slack and 40 ps more hold slack on the same layouts (run 013).
* Timing models. They are written with the sign-off timer's rule for gates whose inputs carry one signal, and
  ``make check-model`` now passes on both revisions (run 014). ``signoff/pending`` is empty.
* Placement of the street cells. The cells that global placement puts into the streets between the bank columns
  now stay there, where legalization used to push them onto the street mouths (run 015). Revision A's full 20 um
  bins fell from 242 to 54 and revision B's from 470 to 186.
* The layouts of both revisions are new, from the same RTL and floorplan. Figures below.
* ``make library-timing`` times both layouts on either library release, and ``scripts/cell_breakdown.tcl`` lists
  the cells of full bins.

Verdicts
========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of ``d6cf1c9``, with an empty build folder
and an empty home, rebuilt both revisions from the RTL and ran the sign-off of each, recording its figures in
``runs/signoff.csv``, then the comparison and the hand-off views with their model check (run 016). Then ``signoff
run signoff/privas_scc.toml --release`` and ``signoff run signoff/privas_scc_revb.toml --release`` ran on the same
build.

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A (``privas_scc``)
     - Revision B (``privas_scc_revb``)
   * - ``make signoff``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``--release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - comparison (``make compare``)
     - reference
     - COMPARE PASS
   * - scan flush, four-state reset, floorplan check, clock report
     - pass
     - pass
   * - timing model against the flat layout (``make check-model``)
     - MODEL PASS (4.1 ps)
     - MODEL PASS (5.9 ps)

Figures
=======

Worst slack in ns at the slow, typical and fast corners, on the kit's Liberty (run 016), against release 1.0 on
the platform's Liberty (run 012):

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup, 1.1
     - Setup, 1.0
     - Hold, 1.1
     - Hold, 1.0
   * - A, func
     - +0.748 / +1.763 / +2.237
     - +0.446 / +1.690 / +2.223
     - +0.187 / +0.129 / +0.062
     - +0.165 / +0.095 / +0.055
   * - A, shift
     - +6.159 / +6.717 / +7.016
     - +6.179 / +6.738 / +7.046
     - +0.187 / +0.128 / +0.062
     - +0.165 / +0.095 / +0.055
   * - B, func
     - +0.573 / +1.540 / +2.075
     - +0.549 / +1.645 / +2.178
     - +0.209 / +0.103 / +0.039
     - +0.250 / +0.142 / +0.081
   * - B, shift
     - +6.212 / +6.760 / +7.059
     - +6.367 / +6.817 / +7.079
     - +0.209 / +0.103 / +0.039
     - +0.250 / +0.142 / +0.077

Hand-off views
==============

``make views RUN=privas_scc`` and ``make views RUN=privas_scc_revb`` (both run by ``make signoff``) write each
revision's views to ``build/<run>/views/``: the merged GDS, the final netlist with and without supply pins, a
standalone SDC for each mode, the abstract (LEF), the timing model at the slow, typical and fast corners
(Liberty), and SPEF at each corner. ``doc/integration.rst`` says what each view is and how it was made, which
library release it rests on, and what the chip top must do. The views are build products and are not kept in
the repository.

Open items
==========

* Not run: the kit's extra DRC rules, which a release of this size leaves out, and the density deck, since the
  block carries no metal fill. The chip top fills the whole die and checks density there.
* Revision B's utilization is 53.6% against the sheet's "near 52%", and its 46,945 cells as placed exceed the
  corrected plan's 44,600. Both are the measured size of the function, with nothing cut or padded.
* Power rose by 0.7 mW (A) and 1.0 mW (B). About 0.4 mW of each is the library, the rest the new placement's
  clock tree (run 016).
* The surviving mutants of both revisions, and the reason for each, are in runs 007 and 010.
