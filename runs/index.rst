Runs
====

One row for each run that decided something. Timing is at the slow corner (1.08 V, 125 C) for setup and the fast
corner for hold, with 5% OCV and the specification's uncertainty. Area is the placed standard-cell area without
fill. Runs 007 and 010 had no layout of their own. Sign-off timed runs up to 012 on the flow platform's cell
Liberty (release 0.1.3) and runs from 016 on the kit's (0.1.4); run 013 gives both. Overflow is what global
routing left before detailed routing. Records of each run are in
the files beside this one.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - ``36da15d``
     - placement, 3 to 5 engines
     - 54,535 (3)
     - +0.879
     - 0
     - +0.140
     - 0 (284 tracks over the derated capacity)
     - not routed
     - 1,096,000
   * - 002
     - ``7cfd6a0``
     - placement, clock gates, 3 engines
     - 41,845
     - +0.965
     - 0
     - +0.087
     - not routed
     - not routed
     - 986,000
   * - 003
     - ``ceeef14``
     - placement, frozen outline
     - 41,496
     - +0.823
     - 0
     - +0.087
     - not routed
     - not routed
     - 973,495
   * - 004
     - ``908f545``
     - GDS, flow extraction
     - 45,646
     - +0.598
     - 0
     - +0.093
     - 0
     - 0 (router)
     - not measured
   * - 005
     - ``00bc182``, ``e128608``
     - whole sign-off, stopped
     - 45,646, 48,202
     - met
     - 0
     - met
     - 0
     - not reached
     - not measured
   * - 006
     - ``334e8bb``
     - whole sign-off, GDS
     - 48,205 (41,496 before the tree)
     - +0.473
     - 0
     - +0.112
     - 0
     - 0
     - 1,047,809
   * - 007
     - ``5099018``
     - function and gate-level sign-off, mutants 26 of 30 and 18 of 20
     - as run 006
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 008
     - ``a3b1221``
     - whole sign-off, GDS, scan in tree order
     - 44,511 (41,496 before the tree)
     - +0.446
     - 0
     - +0.055
     - 0
     - 0
     - 1,020,585
   * - 009
     - ``5b78806``
     - GDS, revision B on revision A's floorplan
     - 55,635 (47,744 before the tree)
     - +0.524
     - 0
     - +0.102
     - 0 (17 edges over the derated capacity)
     - 0 (router)
     - 1,206,159
   * - 010
     - ``866220f``
     - function sign-off of revision B, mutants 26 of 30 and 19 of 20
     - no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 011
     - ``db476d1``
     - whole sign-off of revision B, GDS
     - 49,997 (46,886 before the tree)
     - +0.549
     - 0
     - +0.077
     - 0 (12 edges over the derated capacity)
     - 0
     - 1,136,760
   * - 012
     - ``13e1a2f``
     - both revisions from a clean checkout, and the release runs
     - 44,511 (A), 49,997 (B)
     - +0.446 (A), +0.549 (B)
     - 0
     - +0.055 (A), +0.077 (B)
     - 0
     - 0
     - 1,020,585 (A), 1,136,760 (B)
   * - 013
     - ``86d577b``
     - release 1.0's layouts timed on both cell Liberty releases
     - 44,511 (A), 49,997 (B)
     - +0.331 (A), +0.382 (B) on 0.1.4
     - 0
     - +0.029 (A), +0.046 (B) on 0.1.4
     - as run 012
     - 0
     - 1,020,585 (A), 1,136,760 (B)
   * - 014
     - ``4c516af``
     - timing models written by the sign-off timer's rule
     - as run 016
     - as run 016
     - 0
     - as run 016
     - as run 016
     - 0
     - as run 016
   * - 015
     - ``4a33ae8``
     - street cells kept in the streets at detailed placement
     - 44,293 (A), 50,618 (B)
     - as run 016
     - 0
     - as run 016
     - as run 016
     - 0
     - as run 016
   * - 016
     - ``d6cf1c9``
     - release 1.1: both revisions from a clean checkout, and the release runs
     - 44,293 (A), 50,618 (B)
     - +0.748 (A), +0.573 (B)
     - 0
     - +0.062 (A), +0.039 (B)
     - 1 gcell edge (A), 8 (B)
     - 0
     - 1,021,251 (A), 1,142,400 (B)
   * - 017
     - ``734edef``
     - power breakdown of release 1.1, the RTL changes and the clock tree, judged by sign-off's power check
     - as run 018
     - +1.073 (A), +0.468 (B), unbounded tree
     - 0
     - +0.061 (A), +0.046 (B), unbounded tree
     - as run 018
     - as run 018
     - as run 018
   * - 018
     - ``c693195``
     - release 1.2: both revisions from a clean checkout, and the release runs
     - 44,729 (A), 50,042 (B)
     - +1.297 (A), +0.799 (B)
     - 0
     - +0.029 (A), +0.061 (B)
     - 35 tracks (A), 12 (B)
     - 0
     - 1,041,752 (A), 1,155,865 (B)
   * - 019
     - ``b1bf8ad``
     - first placement and global route of the 150 MHz grade on release 1.2's RTL, paths by class, and the overflow
       before detailed routing
     - 42,070 (A 150), 47,483 (B 150), placed
     - +0.153 (A 150), -0.063 (B 150) at global route
     - -0.108 (B 150) at global route
     - +0.051 (A 150), +0.050 (B 150) at global route
     - 3 gcell edges (A 150), 55 (B 150)
     - not routed
     - 985,794 (A 150), 1,093,200 (B 150), placed
   * - 020
     - ``b38f830``
     - closure of the grade: RTL for the engines, the emitter and the frame-memory input, the four levels signed
       off apart from the record
     - as run 021
     - as run 021
     - 0
     - as run 021
     - 0 (A), 11 (B), 8 (A 150), 19 (B 150)
     - 0
     - as run 021
   * - 021
     - ``244853d``
     - release 1.3: all four levels from a clean checkout, and the release runs
     - 43,109 (A), 48,528 (B), 42,607 (A 150), 48,599 (B 150)
     - +1.359 (A), +1.131 (B), +0.335 (A 150), +0.390 (B 150)
     - 0
     - +0.056 (A), +0.037 (B), +0.039 (A 150), +0.037 (B 150)
     - as run 020
     - 0
     - 1,029,594 (A), 1,142,990 (B), 1,026,466 (A 150), 1,149,898 (B 150)
   * - 022
     - ``7cf45f7``
     - release 1.3 on release 1.2's pins: all four levels from a clean checkout, the release runs, and the kit's
       extra DRC rules on all four
     - 42,929 (A), 48,575 (B), 42,368 (A 150), 48,721 (B 150)
     - +1.065 (A), +1.198 (B), +0.360 (A 150), +0.378 (B 150)
     - 0
     - +0.039 (A), +0.033 (B), +0.031 (A 150), +0.035 (B 150)
     - 0 (A), 7 (B), 7 (A 150), 1 (B 150)
     - 0
     - 1,028,347 (A), 1,149,745 (B), 1,032,399 (A 150), 1,149,181 (B 150)
   * - 023
     - ``f7450c4``
     - spare cells in the base of all four levels, judged at global route and routed
     - 43,658 (A), 49,596 (B), 43,615 (A 150), 49,097 (B 150), each with 715 spares
     - +0.934 (A), +0.978 (B), +0.527 (A 150), +0.301 (B 150), at sign-off in run 025
     - 0
     - +0.032 (A), +0.033 (B), +0.032 (A 150), +0.041 (B 150), at sign-off in run 025
     - 1 (A), 5 (B), 1 (A 150), 5 (B 150)
     - 0
     - 1,038,998 (A), 1,165,280 (B), 1,050,612 (A 150), 1,160,267 (B 150), each with 12,574 of spares
   * - 024
     - ``fa6d19d``
     - ``CACHE_OFF`` as a metal-only change on A and B at 133 MHz with spares alone
     - as the bases
     - +0.897 (A), +0.905 (B), the flow's extracted timing, unchanged
     - 0
     - +0.033 (A), +0.037 (B)
     - no global route of its own
     - 0
     - as the bases
   * - 025
     - ``8576b17``
     - release 1.4: all six levels from a clean checkout, and the release runs
     - 43,658 (A), 49,596 (B), 43,615 (A 150), 49,097 (B 150), each with 715 spares; the changed levels as their
       bases
     - +0.934 (A), +0.978 (B), +0.527 (A 150), +0.301 (B 150), +0.935 (A changed), +0.978 (B changed)
     - 0
     - +0.032 (A), +0.033 (B), +0.032 (A 150), +0.041 (B 150), +0.035 (A changed), +0.034 (B changed)
     - as run 023
     - 0
     - as run 023
   * - 026
     - ``9ba23bf``
     - revision C: outline, three floorplans judged at placement, the third through global route
     - 46,706 placed before the tree (715 spares)
     - +1.735 at placement, +0.781 at global route
     - 0
     - +0.086 at placement, +0.014 at global route
     - 0 (C)
     - not routed
     - 1,101,871 placed (63.7% of the core less SRAMs)
   * - 027
     - ``9ba23bf``
     - revision C routed, closed and signed off on its own (record row missing)
     - 49,740 (C)
     - +0.646 (C) at sign-off
     - 0
     - +0.027 (C) at sign-off
     - 0 (C)
     - 0
     - 1,152,385 (C)
   * - 028
     - ``9c660f6`` to ``da97232``
     - release 1.5: all seven levels from a clean checkout, and the release runs
     - as runs 023 and 027
     - +0.934 (A), +0.978 (B), +0.527 (A 150), +0.301 (B 150), +0.935 (A changed), +0.978 (B changed),
       +0.646 (C)
     - 0
     - +0.032 (A), +0.033 (B), +0.032 (A 150), +0.041 (B 150), +0.035 (A changed), +0.034 (B changed),
       +0.027 (C)
     - as runs 023 and 026
     - 0
     - as runs 023 and 027
   * - 029
     - ``de92c52``
     - the kit's extra DRC rules on revision C's layout, built again on a new machine (sign-off's figures as
       run 028's)
     - 49,740 (C)
     - +0.646 (C) at sign-off
     - 0
     - +0.027 (C) at sign-off
     - as run 026
     - 0, and 0 of the kit's extra rules
     - 1,152,385 (C)
   * - 030
     - ``1d493fa`` to ``00a3b22``
     - release 1.6: the RTL mends of the window, the fetch and the publication on all seven levels from a clean
       checkout, and the release runs
     - 43,503 (A), 48,889 (B), 42,772 (A 150), 48,549 (B 150), 48,684 (C), spares apart
     - +1.229 (A), +0.975 (B), +0.337 (A 150), +0.481 (B 150), +0.435 (A changed), +0.974 (B changed),
       +1.111 (C)
     - 0
     - +0.034 (A), +0.036 (B), +0.046 (A 150), +0.031 (B 150), +0.034 (A changed), +0.036 (B changed),
       +0.029 (C)
     - 2 / 1 (A), 1 / 3 (B), 0 / 0 (A 150), 284 / 240 (B 150), 0 / 0 (C)
     - 0, and 0 of the kit's extra rules on A, B, A 150, B 150 and C
     - 1,046,433 (A), 1,155,793 (B), 1,051,171 (A 150), 1,165,536 (B 150), 1,153,494 (C)
   * - 031
     - ``026576d`` to ``ace56c0``
     - release 1.7: the mended window fetch on all seven levels from a clean checkout, two fixes of the ECO
       stage, and the release runs
     - 42,944 (A), 48,538 (B), 42,845 (A 150), 48,737 (B 150), 48,778 (C), spares apart
     - +0.911 (A), +0.968 (B), +0.396 (A 150), +0.374 (B 150), +0.911 (A changed), +0.967 (B changed),
       +0.769 (C)
     - 0
     - +0.032 (A), +0.031 (B), +0.038 (A 150), +0.031 (B 150), +0.034 (A changed), +0.032 (B changed),
       +0.042 (C)
     - 0 / 0 (A), 8 / 8 (B), 0 / 0 (A 150), 93 / 65 (B 150), 268 / 251 (C)
     - 0, and 0 of the kit's extra rules on A, B, A 150, B 150, A changed and C
     - 1,049,082 (A), 1,163,992 (B), 1,048,594 (A 150), 1,163,847 (B 150), 1,156,771 (C)
