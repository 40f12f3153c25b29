Floorplan check on a bad input
==============================

``scripts/check_floorplan.py`` was run on the placed slice of
``slice_place_first`` and passed all 40 checks. It was then run on a copy of
the same DEF with two faults put in by hand: bank 3 placed at N instead of
FN, so that its pins face away from its pair's channel, and the pin of
``src_in_data[7]`` moved from M6 to M5. It failed with exit code 1:

.. code-block:: text

   FAIL macros.pair3.orientation: banks 3 and 11 at N and N in the north row
   FAIL pins.sides: 1 pins off their edge, layer or partner ['src_in_data[7] M5 (0.035, 69.264)']
   38 passed, 2 failed

Pointed at a build folder without a placed DEF, it failed on the missing file
(``0 passed, 1 failed``, exit code 1).
