RTL freeze
==========

The RTL is frozen at commit dc742c7, which merged the area reduction (runs/synthesis-depth.rst) onto the bench fix of the burst report's release time (runs/bench-mutants.rst). From this commit on, an RTL change needs a reason from a report, a review or a failing test, and the run records name it.

Frozen netlist
--------------

``make synth`` on the frozen RTL gives 82,801 cells with 18,465 flip-flops and 11,836 um2 of cell area at ``LOOKAHEAD_DEPTH`` 4, with SLVT at 18.7% of the cells (build/redshank_utc/synth_cells.txt). The ten macros add 6,227 um2.

Outline
-------

The floorplan stage sizes the core at 53% starting utilization and a width to height ratio of 1.6, with the height a whole number of rows. On the frozen netlist this gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - core
     - 233.71 x 145.80 um (1.603:1), 34,075 um2
   * - die
     - 238.03 x 150.12 um, 35,733 um2
   * - utilization at the floorplan
     - 53.0% (cells and macros at synthesis over the core)
   * - reserved M7 bands
     - four of 19.840 um, 33.34% of the die width

These are the figures to add to the locked limits as the outline.

Frozen figures of the testbench
-------------------------------

The bench prints, for every burst, the first beat's line time against its computed start and the time from the first buffer read to the first beat (``signoff run signoff/redshank_utc.toml --only lock,design,bench`` on commit dc742c7, all ten runs passing):

.. list-table::
   :header-rows: 1

   * - Figure
     - 50G-PON mode
     - XGS-PON mode
   * - first beat against the computed start
     - 0 beats in every burst, at the start's lane in its beat
     - 0 beats in every burst, at the start's lane in its beat
   * - read to output, start at lane 0 of a beat
     - 141 lanes (47 cycles)
     - 183 lanes (305 cycles)
   * - read to output, start at lane 1 or 2
     - 138 lanes (46 cycles)
     - 180 lanes (300 cycles)
   * - release to output, burst of idle frames only, start at lane 0
     - 192 lanes (64 cycles)
     - 192 lanes (320 cycles)
   * - release to output, burst of idle frames only, start at lane 1
     - 189 lanes (63 cycles)
     - 189 lanes (315 cycles)

A burst that reads nothing from the buffer reports its release time in place of its first read (doc/interface.rst, burst report), so its figure is the release lead L.
