Run 026: revision C's outline, three floorplans judged at placement, and its global route
=========================================================================================

Revision C (``privas_scc_revc``) on its own outline, from its patched sources through global route, on the
settings of commit ``9ba23bf`` for the third floorplan and on earlier states of ``revc/settings.tcl`` for the
first two (their sizes are in ``doc/plan.rst``, section Revision C). Layout stages ran on 8 and on 4 threads;
the placed and routed databases came out the same at both counts (``cmp`` of the route stage's and the final
DEF). The revision B figures it is judged against are from run 025's build.

Function
--------

``make function-revc`` (lock, design, bench, coverage, mutants, 4 threads): PASS on all five. Bench 12 runs,
``bench_pixels_per_cycle`` 1.000, lines 99.6%, branches 98.7%, mutants 27 of 30 and 19 of 20 in control, the
figures of revision B's changed design. Synthesis gave 39,629 cells, 12,140 registers, 868,721 um2, 1,044,936 um2
with every register at scan size (19 s on 4 threads).

Outline
-------

.. code-block:: text

   sites x rows         4,707 x 305
   core                 2,259.36 x 1,152.90 um at (4.80, 3.78)
   die                  2,268.96 x 1,160.46 um = 2,633,037 um2  (limit 2,650,000; margin 16,963 um2)
   core less SRAMs      1,729,201 um2
   synthesized, scan    60.4%   (1,044,936 um2)
   placed               63.7%   (1,101,871 um2, spares and repair included; ceiling 65%)

Floorplans
----------

Region densities from ``make revc-check-floorplan`` on the detail-placed design; the ceilings are 78% for
bands, edge columns and gaps and 50% for streets.

.. code-block:: text

   region                          1: halos 10,    2: halos 5,     3: + columns held    base B (run 025)
                                   place 0.80      place 0.74      (south 78, north 88)
   entropy band                    79.9            77.2            77.1                 70.4
   window band                     78.8            75.6            76.6                 71.5
   middle rows, gap 1 (street)     39.8            36.8            38.4                 36.0
   middle rows, gap 2 (street)     39.0            37.2            39.0                 34.6
   middle rows, east edge (street) 42.1            43.1            41.2                 39.6
   middle rows, west edge          76.8            71.4            71.7                 66.3
   north row, west edge            79.8            79.1            70.2                 70.8
   north row, gap 1 (frame memory) 78.3            83.4            74.3                 70.8
   north row, gap 2                70.2            75.0            67.4                 65.5
   north row, east edge            77.5            75.7            67.1                 73.7
   south row, west edge            92.1            87.7            75.9                 80.3
   south row, gap 1                46.0            46.2            45.5                 37.5
   south row, gap 2                46.0            45.8            45.5                 37.4
   south row, east edge            92.5            88.0            72.2                 81.1
   all placeable                   74.7            72.1            72.0                 66.5
   verdict                         FAIL            FAIL            PASS

The third floorplan went through two trials of the held columns' density: 88% for both rows left the token
row's edge columns at 80.1% and 79.7%, and 78% for both left the north row's columns at 60.0% to 66.7% and the
window band at 77.6%.

The first floorplan was routed globally: 3 gcell edges over the adjusted capacity, 2 after repair, none over
the full capacity, setup +1.049 ns at the slow corner. Its densities missed the ceilings, so it was not
routed in detail. In the second, the south row's edge columns held 143 ``sg13g2_buf_1`` (the pass-through's
input port buffers) and 105 cells of ``u_palette`` in the south-west column.

Third floorplan at placement and global route
---------------------------------------------

.. code-block:: text

   placement      setup +1.735 ns slow, hold +0.086 ns fast; 46,706 cells (45,991 with spares apart)
                  choice loop 3.382 ns, 45.0% of 7.52 ns (u_ingest.e_index -> u_tokenizer.last_engine)
                  spares: 55 islands, nearest-neighbour pitch up to 212 um, every cell within 162 um
   global route   first route 0 gcell edges over the adjusted capacity, after repair 0, none over the
                  full capacity; setup +0.781 ns slow, hold +0.014 ns fast after repair
   west-east      window band  944 of 1,738 tracks (54.3%) at x = 830 um  (base B 958 of 1,864, 51.4%)
   (band report)  entropy band 787 of 1,288 tracks (61.1%) at x = 1,630 um (base B 668 of 1,180, 56.6%)
   north-south    cache row  west street 241 of 402 (60.0%), east street 352 of 624 (56.4%),
   (street cuts)             east edge column 88 of 354 (24.9%)
                  upper row  west street 289 of 624 (46.3%), east street 293 of 624 (47.0%)
                  base B     cache row 373 of 532 (70.1%) and 435 of 754 (57.7%), east column 208 of 438
                             (47.5%); upper row 391 and 351 of 754

Worst setup path by class at global route (``make revc-path-classes PATH_STAGE=global_route``, slow corner,
placement wire estimates): port ``fm_`` +0.566 ns (``fm_rsp_valid`` into the window's gate), builder +0.583,
engine reference +0.894, port ``pix_`` +0.902, builder code length +0.909, SRAM write +0.971, SRAM read to
capture +0.978, port ``cs_`` +0.993, emitter +1.380 (extra bits +1.894), engine compare +2.198, choice loop
+2.556, palette term +2.824, port ``thru_`` +1.966. The first floorplan was judged by its worst slack and
overflow at global route only, and the second, which missed the ceilings at placement, was not routed.

Pins
----

``make revc-pin-map`` wrote ``revc/pins.txt`` from the floorplan's regions: 596 pins in 7 regions. ``make
revc-check-pins``: PINS PASS (11 buses, 570 bits each ascending; west 87 Metal3 / 86 Metal5, east 107 / 106,
north 83 Metal2 / 83 Metal4, south 22 / 22; 145 pass-through pairs at the same heights). On a floorplan built
from a map with ``fm_rsp_data[5]`` and ``[6]`` swapped the check gave PINS FAIL (order: bit 6 at 723.84 um,
not beyond bit 5 at 724.80 um), and on revision A's release 1.2 floorplan it failed on the order of
``cs_data``, ``fm_req_addr``, ``fm_req_len``, ``fm_rsp_data`` and ``pix_data``.

Images: ``runs/images/density_026.png`` (the final layout's placement density in 20 um bins, window band
outlined, from run 027's layout).
