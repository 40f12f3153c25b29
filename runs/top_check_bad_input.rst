Top floorplan check on a bad input
==================================

``scripts/check_top_floorplan.py`` was run on the placed top of
``top_place_first`` and passed all 28 checks. It was then run on a copy of
the same DEF with three faults put in by hand: ``u_slice_5`` placed at N
instead of FS, so that the south row is no longer mirrored, the pin of
``res_data[3]`` moved from the east edge to the west edge, and the VDD strap
at x = 43.728 um moved 0.48 um east. It failed with exit code 1:

.. code-block:: text

   FAIL slices.orientation: north row N, south row FS (mirrored about x): ['u_slice_5 N']
   FAIL pins.edges: 1 pins off their edge or layer ['res_data[3] M6 (0.035, 206.864)']
   FAIL straps.pitch: 22 VDD straps, pitch 20.544 um
   FAIL straps.pairs: VSS 1.28 um east of each VDD, 1.024 um wide, south edge to north edge
   FAIL straps.tracks: strap centres on M7 tracks (0.016 + 0.064 k um)
   23 passed, 5 failed

Pointed at a build folder without a placed DEF, it failed on the missing file
(``0 passed, 1 failed``, exit code 1).

On an earlier placement, before repair was kept off the nets between the
slices, it failed ``source.pass_through`` on the 818 source nets that repair
had buffered.
