Verification of vperm
=====================

The top-level testbench ``vperm_tb`` (tb/vperm_tb.sv) drives ``vperm`` at its
ports only and checks every result beat against a reference model
(tb/vperm_ref.sv). Both were written from the interface specification
(doc/interface.rst) before the RTL, by someone other than its authors. The
bench instantiates the unit once as ``dut``, overrides no parameter, holds
``scan_en`` and ``scan_in`` at zero, and toggles ``clk`` at the period given by
``+period_ns`` (1.111 ns by default) and ``cfg_clk`` at 10 ns.

Reference model
---------------

The model is a package of functions. ``gather`` returns the result beat of an
index beat from the group's bytes, its beat count and the beat's ``SEW``. It
compares each index with the group's element count before scaling it to a
byte address, so no 64-bit index can wrap into range. ``pick_cycles`` gives
the number of cycles that one slice needs for an index beat. Every cycle,
each bank serves one word to all pending lanes that want it, so the count is
the number of distinct words wanted from the slice's busiest bank, and at
least one. The replay count of a beat in a slice is that number minus one,
and the bench adds it to its copy of ``REPLAYn`` when the beat is accepted
with ``MODE.count_enable`` set. The register functions give the value of
``MODE`` and ``STATUS`` after a write, the ``GROUP`` word for given half
states, pointers and counts, and which addresses are mapped.

How the bench works
-------------------

Each test builds its groups and gathers ahead of time as two queues of beats.
Gather ``n`` after a reset reads group ``n``, so the expected result of every
index beat is known when it is built. A source driver and an index driver
offer the queued beats with random gaps (``src_valid`` and ``idx_valid`` low
for a set share of the cycles), and hold each beat until it is taken. When an
index beat is taken, its expected result, its ``idx_last`` and the edge that
took it are queued, and every result beat is compared with the head of that
queue.

Besides the data, the bench checks these rules on every run:

* an index beat is taken only after the edge that takes the last beat of its
  group;
* the first beat of group ``n+2`` is taken only after the last index beat of
  gather ``n``, since both halves are full until then;
* a result beat never comes without an index beat, and ``res_valid`` is never
  unknown after reset;
* ``cfg_ack`` rises only on a request, never falls while ``cfg_req`` is high,
  and rises within 12 ``cfg_clk`` cycles; ``cfg_rdata`` is zero without
  ``cfg_ack``;
* results keep coming while index beats are outstanding (3,000 cycles at
  most), and a run ends within 40,000 cycles.

A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after the
first mismatch is reported. Figures are printed and never judged by the
bench. Every run reads ``ID`` after reset and checks its fixed fields
(0x5650 and the revision), and the registers run checks the whole reset
value. ``+verbose=1`` adds a line for the first and last beat of every group
and gather, which helps to place a mismatch.

Runs
----

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it checks
     - Covers
   * - ``+test=workload``
     - Eight 64-beat groups with gathers of 72 conflict-free beats, then six
       64-beat groups with gathers of 64 beats, offered without gaps. Prints
       the figures below and checks that every replay counter stays at zero.
     - R2, R3, interface timing of results and back-to-back gathers
   * - ``+test=sew +seed=2``
     - Each ``SEW`` alone, then random mixes over groups of 1 to 64 beats.
       Indices in range, at the element count and one below it, all ones,
       the top bit, random 64-bit values, and values that wrap into range
       when scaled (``0x2000_0000_0000_0003`` at ``SEW`` 64,
       ``0x4000_0001`` at 32, ``0x8000`` at 16). Random gaps on both buses.
     - out-of-range indices, every ``SEW``
   * - ``+test=conflict +seed=3``
     - Lanes that share a word, two-row conflicts at ``SEW`` 8, four-row
       conflicts in every slice at ``SEW`` 16, and random conflicts, with the
       replay counters read against the model. Counting off holds the
       counters, a write clears one counter alone. Then 48 beats in which
       slice 0, and later slice 7, replays four cycles a beat while the
       others run ahead.
     - R9, replay rule, ``MODE.count_enable``, ``REPLAYn``
   * - ``+test=tables +seed=4``
     - Ten pairs of groups of random size, each read by a gather of the same
       conflict-free index beats (single-beat gathers included), offered
       back to back with no gap between the gathers. The second gather of a
       pair must return its own table.
     - R1, R2, back-to-back gathers, index stream ahead of its group
   * - ``+test=no_last +seed=5``
     - A 64-beat group without ``src_last`` followed by a 3-beat group, read
       at the top of the group and past it (index 512 at ``SEW`` 64, 2048 at
       16, 1024 at 32). ``GROUP`` counts, ``STATUS.no_last`` sticky until a
       one is written to it, and a 64-beat group with ``src_last`` that sets
       nothing.
     - R6, ``STATUS.no_last``
   * - ``+test=refused +seed=6``
     - Refused beats between ordinary ones, a refused last beat that
       releases its group, a gather of one refused beat, and
       ``STATUS.gen_refused`` set, kept by a write of the other bit and
       cleared by its own. A refused beat is then swept across a clearing
       write one ``clk`` cycle at a time.
     - ``idx_gen`` in the base, set-wins and write-one-to-clear
   * - ``+test=registers +seed=7``
     - ``ID``, writes to read-only and unmapped addresses, unused bits of
       ``MODE`` and ``STATUS``, ``GROUP`` after reset, with one and two
       halves loaded, draining, released, loading, and its pointers after
       five groups. A group offered to two full halves waits. Gathers with
       ``MODE.gate_open`` set, and counting with it set.
     - ``MODE``, ``GROUP``, unmapped addresses, full halves
   * - ``+test=reset_clk +seed=8``
     - ``rst_n`` alone in mid-traffic, twice: once with a read in flight,
       which must return zero, and once with a write in flight, which must
       be lost. Ready and valid outputs stay low in reset, and traffic
       offered from the releasing edge is taken within four cycles. A read
       raised in the first ``cfg_clk`` cycle after the reset returns the
       cleared ``MODE``.
     - R5, reset of ``clk`` alone, first cycle after ``rst_n``
   * - ``+test=reset_cfg +seed=9``
     - ``cfg_rst_n`` alone in mid-traffic, twice: once with the master reset
       along with the port, then a read raised in the first cycle after the
       reset, and once with a read held high through the reset, which must
       be served as a new request. ``cfg_ack`` and ``cfg_rdata`` stay low in
       reset, and gathers, ``MODE``, ``STATUS`` and the counters carry on.
     - R5, reset of ``cfg_clk`` alone, first cycle after ``cfg_rst_n``
   * - ``+test=random +seed=10``
     - Thirty gathers over groups of random size, some 64-beat groups without
       ``src_last`` and some refused beats, with random gaps and
       ``MODE.gate_open`` toggled under traffic. Registers and ``GROUP``
       pointers are checked at the end.
     - random ``SEW`` mixes and stalls
   * - ``+test=random +seed=11``
     - The same with another seed.
     - random ``SEW`` mixes and stalls

Figures
-------

The workload run prints these lines, which the sign-off limits judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``latency_cycles``
     - Worst over the run, from the edge that takes an index beat to the
       edge after which its result is presented
     - 9 at most
   * - ``result_bits_per_cycle``
     - 512 times the result beats of six 72-beat gathers, over the cycles
       between the first results of the second and the eighth gather
     - 512 at least
   * - ``load_cycles``
     - Worst 64-beat group, from the edge that takes its first beat to the
       one that takes its last, inclusive
     - 64 at most
   * - ``equal_length_bits_per_cycle``
     - The same as ``result_bits_per_cycle`` over four 64-beat gathers on
       64-beat groups
     - reported only
   * - ``boundary_latency_cycles``
     - Worst latency of the first beat of a gather (also printed by the
       tables run)
     - reported only

Results on the first complete RTL
----------------------------------

All eleven runs were run in Verilator and in the project's simulator, and
both gave the same outcome. Ten pass. The registers run fails on one check:
``ID`` reads 0x5650_1800, because the package sets ``IQ_DEPTH`` to 24, while
the specification gives 0x5650_1000 as the reset value. Either the
specification's reset value or the queue depth has to change. Each run takes
under 0.4 s in Verilator, about 1.7 s for all eleven.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - ``latency_cycles``
     - 8
   * - ``result_bits_per_cycle``
     - 512
   * - ``load_cycles``
     - 64
   * - ``equal_length_bits_per_cycle``
     - 485
   * - ``boundary_latency_cycles``
     - 8

What is not covered
-------------------

The replay counters' saturation at 0xFFFF needs about 22,000 four-way
beats and is left out to keep each run short. The same-edge outcome of a
``STATUS`` write and a refused beat cannot be told from the ports, because
the bench cannot see the ``clk`` edge on which the write lands. The sweep
makes sure one step meets it and checks that a beat taken after
``cfg_ack`` always leaves the bit set. The same holds for a ``REPLAY`` write
that meets a replay cycle, which no run aims at.
