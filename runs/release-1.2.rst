Release 1.2: ``make signoff`` from a fresh clone
==============================================

What ran
--------

Commit cbfc7f8 was cloned into an empty folder outside the working tree, set up so that the lock check could compare the limits file with its locked copy. There was no build/ folder. Three invocations ran in that clone, each under ``/usr/bin/time -v`` with an empty HOME and 7 threads:

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - What it did
     - Wall clock, peak memory
   * - ``make signoff THREADS=7``
     - cbfc7f8
     - synthesis, floorplan, placement, scan stitching, clock trees, global and detailed routing; stopped in the repair round's first pass on GRT-0232 (routing congestion too high) during the hold repair, exit status 2
     - 108 min, 16.9 GB
   * - ``make views THREADS=7``
     - 2244b9a
     - the repair round (both passes), the final database, DEF and GDS, and the views; no earlier stage ran again, since their inputs' content had not changed
     - 68 min, 17.0 GB
   * - ``make signoff THREADS=7``
     - 8dab6f0
     - no stage ran again; the sign-off run and the project's own checks
     - 26 min, 12.3 GB

Commit 2244b9a changes only the repair round (flow/eco.tcl: the router follows the repairs' changes with ``-allow_congestion``) and a record. Commit 8dab6f0 changes only runs/signoff.csv, renewed by ``signoff run --record`` on the working build, and doc/plan.rst; no stage reads either. The record therefore rests on three invocations and not on one ``make signoff`` from an empty build/, as the release bar asks: the first stopped on a fault of the repair round that no earlier run had met, and the sign-off record had to be renewed after the layout moved, since the new setup figure (+29.3 ps) lay more than 2% of the period from the recorded one.

The working build ran the same stages: its tree stage at 7 threads before (commit ad4dcb8, whose flow files equal cbfc7f8's for that stage), and from global route on at 8 threads with the files of cbfc7f8 and 2244b9a. Its final DEF, netlist and SS Liberty model are byte-identical to the clone's, and every ``figures:``, ``eco:`` and ``clock report:`` line of its tree, global route, route, repair and final stage logs equals the clone's. Its sign-off run, ``signoff run signoff/redshank_utc.toml --record``, gave SIGNOFF PASS with 29 checks and wrote runs/signoff.csv.

Why a re-implementation
-----------------------

The RTL change is small (the read debt adds 563 cells at synthesis, and the ingress's command register loses its clock gate), but the flow fixes of this release reach back to the tree stage (net names apart from cell names, setup repaired to 20 ps) and to global routing, so the layout was built again from the new netlist rather than patched into release 1.1's database (runs/layout-1.2-first.rst). ``scripts/layout_change.py`` counted the first rebuild against release 1.1's final DEF: 9,831 cells added, 10,139 removed, 18,804 resized and 84,827 moved, and 84,855 of 84,876 common nets rerouted, that is a re-implementation. Release 1.1's final DEF was no longer in the build cache for this rebuild, so the same count was not made for it.

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside the third invocation gave **SIGNOFF PASS**: 30 checks passed, lock, rebuilt and record among them, and frozen, antenna, levels and faults had nothing to judge. The record check compared the run's figures with runs/signoff.csv as renewed from the working build, and every one matched within 2%.

Lines of the run::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 38 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  crossings    6 of 6 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 113 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 133 s
    PASS  mutants      2 of 2 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 290 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  parasitics   3 of 3 items passed, 345 s
    PASS  corners      11 of 11 items passed, 346 s
    PASS  slack        39 of 39 items passed, 347 s
    PASS  macros       15 of 15 items passed, 444 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  power        4 of 4 items passed, 623 s
    PASS  exceptions   3 of 3 items passed, 631 s
    PASS  constrained  19 of 19 items passed, 631 s
    PASS  clocks       16 of 16 items passed, 631 s
    PASS  sdc          23 of 23 items passed, 632 s
    PASS  gatesim      24 of 24 items passed, 655 s
    PASS  ir           2 of 2 items passed, 767 s
    PASS  rtl          7 of 7 items passed, 782 s
    PASS  routing      6 of 6 items passed, 856 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redshank_utc: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant check caught 28 of 30 drawn mutants and 20 of 20 in control logic. The two survivors, mutants 7 and 12, are proved to change no output by tests/mutants/prove.py.

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs/release-1.1.rst)
     - Release 1.2
   * - setup at SS, TT, FF
     - +10.9, +219.3, +286.5 ps
     - +29.3, +232.7, +300.3 ps
   * - worst setup path at SS
     - ``u_ingress_parser/skid_count[0]`` to the enable of the command register's clock gate
     - ``u_ingress_parser/skid_count[0]`` to the enable of ``u_ingress_parser/u_skid_first``'s clock gate
   * - hold at SS, TT, FF
     - +24.1, +12.8, +5.0 ps
     - +25.8, +15.4, +3.9 ps
   * - ``clk_ds`` setup at SS
     - +450.6 ps
     - +450.3 ps
   * - signal slew, worst at SS
     - 298.1 ps (limit 320)
     - 234.7 ps
   * - clock slew at TT
     - 52.9 ps (limit 60)
     - 48.6 ps
   * - ``clk_main`` skew at SS and FF (clock report)
     - 62.5 and 42.4 ps
     - 50.4 and 40.2 ps
   * - ``clk_main`` insertion at SS
     - 289.3 to 351.8 ps
     - 287.5 to 337.9 ps
   * - port registers from the mean at SS (clock report)
     - 19.5 ps
     - 19.2 ps (``clk_main``), 13.2 ps (``clk_ds``)
   * - static IR drop, VDD and VSS
     - 2.55% and 1.86%
     - 1.92% (13.4 mV) and 1.85% (13 mV), both at the grant queue macro, (101.72, 134.04) um
   * - power on the sustained workload at TT
     - 61.9 mW
     - 61.9 mW (61.897)
   * - cells at synthesis and in the final layout
     - 82,801 and 95,002
     - 83,058 and 94,284
   * - cell area, wire length
     - 14,836 um2, 647,490 um
     - 14,804 um2, 638,452 um
   * - router violations after the repair round
     - 0, after a second attempt (DRT-1231 in the first)
     - 0, in the first attempt of each pass
   * - DRC
     - nothing beyond the rules that stock blocks break, on 77 of 384 windows
     - the same
   * - abstract LEF and pin list
     - handed off
     - byte-identical (sign-off's ``rebuilt``)
   * - bench
     - 10 runs; ``throughput_mbps`` 49,767; the listed fault's run (120 packets of 44 bytes) overran its grant
     - 12 runs; ``throughput_mbps`` 49,721, ``small_packet_fill_percent`` 23, ``smallest_packet_fill_percent`` 80
   * - views check, model against the layout
     - within 4.00 ps at SS
     - within 2.25 ps at SS, 1.81 at TT, 1.65 at FF

Setup and hold by stage
-----------------------

Setup at SS and hold at FF of ``clk_main``, from the ``figures:`` lines of each stage (the flow's own timing, with the SDC's uncertainty):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
   * - clock trees, after repair
     - +21.4 ps
     - +2.6 ps
     - 91,479
   * - global route, after repair
     - +18.9 ps
     - +4.6 ps
     - 94,261
   * - detailed route
     - +29.3 ps
     - +2.4 ps
     - 94,261
   * - repair round, second pass start
     - +29.3 ps
     - +3.3 ps
     - 94,281
   * - final
     - +29.3 ps
     - +3.9 ps
     - 94,284

Each pass of the repair round repaired hold at FF to 5 ps on its estimate (5.0 ps in the first pass, 21 endpoints, 16 buffers; 5.1 ps in the second, 4 endpoints, one buffer) and lost 1.7 and 1.2 ps of it to its own routing and extraction. The final worst hold path ends at a data input of the packet buffer's upper lane 3 macro, whose clock arrives only 7.1 ps before the ``clk_main`` mean at FF, where the plan aims the macro clocks 30 ps ahead; it is listed open in the README. The worst paths of each clock are in runs/release-1.2-paths.txt (scripts/worst_paths.py on the final stage log).

The repair round's first pass moved nine clock leaf buffers 20.1 to 63.3 um towards their registers, four of them on the ``clk_ds`` register tree, gave no tree load a driver of its own, and rerouted 58 nets; the second pass made no clock edit and rerouted 6 nets.

Stage times in the clone (s): stitch 93, clock trees 347, global route 1,720, detailed route 3,424, repair round 160 and 1,642 of routing, then 140 and 1,620 of routing, final 167, views 62 and 80, 76 and 78 for the SS, TT and FF models.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (``make scan_test``)
     - pass: 2,344 cycles through nine chains (18,471 flops, the longest 2,280), 0 output and 0 flop misses, ``phy_burst_en`` never high
   * - clock report (``make clock_report``)
     - pass: ``clk_main`` skew 50.4 ps at SS (target 77) and 40.2 ps at FF (target 50), insertion 287.5 to 337.9 ps at SS, worst port register 19.2 ps from the mean at SS; ``clk_ds`` skew 18.8 and 18.5 ps, worst port register 13.2 ps
   * - floorplan check, placed and final layout
     - pass, 0 misses; density placed 48.8% (west band), 47.3% and 48.7% (channels), 49.6% (east); final 53.5%, 56.3% and 58.2%, 55.6%; SLVT share 14.4% placed and 16.8% final; four M7 bands, 33.34% of the die width, no block shape inside
   * - views check (``make check_views``)
     - pass in 154 s; the models agree with the layout within 2.25 ps at SS, 1.81 ps at TT and 1.65 ps at FF (tolerance 6 ps); setup margins 31.42, 23.75 and 19.49 ps and hold margins 55.23, 39.98 and 32.41 ps against 40/30/25 and 65/50/40 ps
   * - four-state simulation (tests/xcheck/run.sh)
     - pass
   * - setup margin (``make check_setup_margin``)
     - pass: ``clk_main`` +29.3 ps and ``clk_ds`` +450.3 ps at SS against 10 ps

``make signoff`` exited with status 0. The layout picture in the README is of this run's final layout (``make picture`` on the working build, whose final DEF is byte-identical).

What was not checked
--------------------

- No run of these scripts on another machine was made, so the repeatability seen here (7 and 8 threads, one machine) is not shown across machines.
- The clock wire report (``make clock_wires``) is not part of ``make signoff``. Run afterwards on the working build's final layout, which is byte-identical, with 4 threads, it found 2,482 tree loads on 608 buffer-driven tree nets and none with more than 20 ps of wire at FF; the largest is 18.1 ps, from ``clkbuf_5_21_0_clk_main_regs`` to two of its 16 leaf buffers, 43 and 47 um away, so the repair round's 20 ps rule has about 2 ps of margin here, as in release 1.1.
- The second repair pass's routing was extracted only by the final stage and by sign-off.
