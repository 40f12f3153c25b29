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

Two rules came with the third layout of the top
(runs/top_route_third.rst, runs/top_signoff_first.rst), and each was seen to
fail before it passed.

* ``straps.slice_taps`` compares the M7 taps over every slice with the feed
  points of the slice's IR check. With the slice's configuration of commit
  ``b546ef8`` (taps at 7.2 + 20.544k um) against the layout with 6.848 um
  pairs (``--slice-config`` pointed at a copy):

  .. code-block:: text

     FAIL straps.slice_taps.VDD: VDD taps over each slice against the slice's IR feed points (7.2, 27.744, 48.288, 68.832, 89.376)
     FAIL straps.slice_taps.VSS: VSS taps over each slice against the slice's IR feed points (8.48, 29.024, 49.568, 70.112, 90.656)
     29 passed, 2 failed

* ``scan.chains`` now wants the top's flops behind ``u_slice_7`` on chains 0
  to 7. On the previous layout, whose top flops stood ahead of
  ``u_slice_0``:

  .. code-block:: text

     FAIL scan.chains: scan_in to scan_out, top flops [435, 435, 435, 436, 435, 435, 435, 436, 44], chains 0 to 7 through u_slice_0 to u_slice_7, then the top's flops ['chain 0 has top flop u_source_input.port_data[5]$_DFFE_PP_ ahead of slice 0', ...]
     30 passed, 1 failed

The first layout with 0.544 um straps and VSS 0.8 um east of VDD also
failed ``straps.pairs`` and ``straps.tracks`` (VSS 12.5 tracks off), which
the next layout mended.
