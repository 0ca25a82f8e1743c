Release 1.3.1: release 1.3's RTL with a new clock tree stage
============================================================

Release 1.3.1 has release 1.3's RTL, constraints and floorplan. Its flow changes only the clock tree stage (flow/cts.tcl), to meet the plan's ``clk_main`` skew targets, which release 1.3's layout missed (77.3 ps at SS against 77 ps and 54.1 ps at FF against 50 ps), and to clock the macro of ``u_packet_buffer/u_lower_lane2`` ahead of its registers, as the tree aims every macro, where release 1.3 clocked it 100.4 ps after the register mean at SS. The plan gives both changes (Clock trees):

- Each macro clock pin gets a pair of buffers. The first stands beside the feeding tree buffer and drives a trunk net at double spacing to the second, which stands 3 um from the pin and drives it alone. In release 1.3 one buffer drove the pin over up to 60 um; being a net that feeds a clock pin, the router took it to the signal layers, and the 56 um net of the lower lane 2 macro was routed on M2 and M3 (146 um of wire, 31 vias), which took 146 ps at SS with 332 ps of slew at the pin (a timing session on release 1.3's final database and the views' parasitics). The trunk nets of release 1.3.1 run on M5 and M6 (the lower lane 2 macro's: 26 um on M5, 15 um on M6, 10 vias), and each pin's own net is about 3 um on M4.
- The first tree buffer or clock gate, walking down from the port, whose registers reach more than 70 ps (SS) or 45 ps (FF) ahead of the clock's latest register, and whose own latest register stays 5 ps ahead of that with the delay added, gets a BUFx2 in front of it. In release 1.3's final layout the earliest registers were the gated branches of the scheduler's slots and the fragmenter's opening queue, and the latest at FF an ungated branch behind five of the builder's delay buffers. At the tree stage the gated branches of the read packer and the ingress parser were among the earliest too (a timing session on a tree-stage trial with the buffer pairs alone, whose register skew equalled release 1.3's, 73.5 ps at SS and 52.6 ps at FF).

The layout was built again from synthesis, in one run from a fresh clone, rather than patched into release 1.3's database: the change is at the tree stage, on which every later stage depends, and the flow repeats exactly (synthesis, placement and the tree stage gave the same figures as the trial below). No ECO script or metal patch of an earlier layout is in the tree.

Trial
-----

The tree stage of commit 70388d8 ran alone on release 1.3's stitched database (from the release 1.3 run's build, 4 threads). Its clock report read ``clk_main`` skew 61.0 ps at SS and 43.1 ps at FF against release 1.3's 73.5 and 52.6 ps at the same stage, insertion unchanged at 397.3 and 265.5 ps at most, setup +21.1 ps at SS against +22.4, and 92,019 cells against 92,543 (4,172 hold buffers against 4,714). Eight leaf buffers of ``clk_main`` were delayed and none of ``clk_ds``.

What ran
--------

Commit 70388d8 was cloned into an empty folder outside the working tree, with no build/ folder and the locked limits beside the clone, and ``make signoff THREADS=14`` ran once under ``/usr/bin/time -v`` with an empty HOME. Release 1.2.1's repair round and final stage (commit f953e91, 4 threads, lowest priority) ran beside it in the build of an earlier rebuild of that commit, to write release 1.2.1's final DEF for the change figures below.

Stage times from the logs' write times: synthesis to placement 17 min, stitching and clock trees 10 min, global route 41 min, detailed route 59 min, the repair round's first pass 27 min and its second pass 21 min, the final stage 3 min and the views 7 min, sign-off 20 min. Both passes of the repair round routed with 0 violations of the router's own check in their first attempt; no pin without an access point (DRT-1231) was met.

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside the invocation gave SIGNOFF PASS with 30 checks, lock and record included. The record check compared the layout with runs/signoff.csv as committed at 70388d8, which holds release 1.3's figures; the wire length (641,907 um against 654,423 um, 1.9% less) came nearest to the 2% that it allows.

Lines of the invocation's sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 61 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  crossings    6 of 6 items passed, 157 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 226 s
    PASS  lvs          7 of 7 items passed, 406 s
    PASS  electrical   13 of 13 items passed, 478 s
    PASS  parasitics   3 of 3 items passed, 485 s
    PASS  corners      11 of 11 items passed, 487 s
    PASS  slack        39 of 39 items passed, 488 s
    PASS  macros       15 of 15 items passed, 526 s
    PASS  gatesim      24 of 24 items passed, 850 s
    PASS  power        4 of 4 items passed, 864 s
    PASS  drc          3 of 3 items passed, 873 s
    PASS  exceptions   3 of 3 items passed, 1029 s
    PASS  constrained  19 of 19 items passed, 1029 s
    PASS  clocks       16 of 16 items passed, 1030 s
    PASS  sdc          23 of 23 items passed, 1030 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  routing      6 of 6 items passed, 1138 s
    PASS  rtl          7 of 7 items passed, 1187 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redshank_utc: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off's worst setup and hold items::

    setup/func/SS   0.020791 ns, u_ingress_parser/skid_count[0] to u_ingress_parser/u_skid_first/u_clock_gate/u_cell/ENA
    hold/func/FF    0.004425 ns, u_packet_buffer/bank_complement[324] to u_packet_buffer/u_upper_lane1/u_macro/wd_in[4]
    hold/func/TT    0.014039 ns, u_packet_buffer/bank_complement[290] to u_packet_buffer/holding_data[34]/SI
    hold/func/SS    0.026011 ns, u_packet_buffer/bank_complement[290] to u_packet_buffer/holding_data[34]/SI

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs/release-1.3.rst)
     - Release 1.3.1
   * - setup at SS, TT, FF (sign-off)
     - +21.0, +223.5, +290.6 ps
     - +20.8, +225.6, +292.5 ps, the same kind of path at SS (skid count to the skid buffer's clock gate)
   * - hold at SS, TT, FF (sign-off)
     - +26.8, +15.4, +6.7 ps
     - +26.0, +14.0, +4.4 ps; at FF into the write data of the upper lane 1 macro
   * - ``clk_ds`` setup at SS (flow)
     - +434.2 ps
     - +439.0 ps
   * - ``clk_main`` skew at SS and FF (project's clock report, final stage)
     - 77.3 and 54.1 ps, over the targets of 77 and 50 ps
     - 70.4 and 49.0 ps
   * - ``clk_main`` insertion at SS (final stage)
     - 295.1 to 372.5 ps
     - 303.4 to 373.8 ps
   * - macro clocks against the ``clk_main`` mean at SS (final stage)
     - 42.6 ps ahead to 100.4 ps after (lower lane 2)
     - 54.4 ps ahead (upper lane 0) to 5.7 ps ahead (descriptor ring)
   * - clock slew at TT, port registers from the mean (sign-off, SS)
     - 42.7 ps, 22.8 ps
     - 44.6 ps, 20.1 ps
   * - static IR drop, VDD and VSS
     - 1.92% and 1.86%
     - 1.92% (13.5 mV) and 1.86% (13 mV), at the grant queue macro
   * - power on the sustained workload at TT
     - 62.2 mW (62.157)
     - 62.1 mW (62.113), 10.2 mW of it in the clock network
   * - cells in the final layout, cell area
     - 96,498, 14,982 um2
     - 94,616, 14,844 um2
   * - wire length, vias
     - 654,423 um, 1,033,552 vias
     - 641,907 um, 1,015,519 vias
   * - abstract LEF and pin list
     - byte-identical to the hand-off
     - byte-identical (sign-off's ``rebuilt``)

Setup and hold by stage
-----------------------

Setup at SS and hold at FF of ``clk_main``, from the ``figures:`` lines of each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Cells
   * - clock trees, after repair
     - +21.1 ps
     - +0.7 ps
     - 92,019
   * - global route, after repair
     - +19.7 ps
     - +9.0 ps
     - 94,467
   * - detailed route
     - +9.9 ps
     - -2.3 ps (1 endpoint)
     - 94,467
   * - repair round, second pass start
     - +20.8 ps
     - +0.1 ps
     - 94,599
   * - final
     - +20.8 ps
     - +4.4 ps
     - 94,616

The first pass moved nine clock leaf buffers, legalized 142 cells, routed 286 nets again and repaired setup from +9.9 to +20.8 ps. The second pass found 19 hold endpoints under its 8 ps margin, inserted 9 hold buffers, legalized 17 cells and routed 34 nets again, and its routing left +4.4 ps at FF: under the round's margin and under the 5 ps that the plan leaves for chip-level timing (README, Open items). The global route stage inserted 2,338 hold buffers against 3,797 cells in release 1.3's, and the layout has 1,882 fewer cells and 1.9% less wire.

The project's own checks
------------------------

The final stage's clock report read ``clk_main`` insertion 303.4 to 373.8 ps at SS (mean 332.0 ps, skew 70.4 ps against the target of 77 ps) and 198.5 to 247.4 ps at FF (mean 216.9 ps, skew 49.0 ps against 50 ps), ``clk_ds`` skew 22.4 and 13.7 ps, every port register within 30 ps of its mean, and every macro clock pin ahead of the mean: at SS from 5.7 ps (the descriptor ring) to 54.4 ps (upper lane 0), the lower lane 2 macro 6.3 ps ahead. The skew at FF widened from 43.1 ps at the tree stage to 49.0 ps in the final layout, more than the 5 ps that the tree stage's window leaves.

``make signoff`` then ran the scan shift simulation, the clock report, the floorplan and final layout checks, the views check, the four-state simulation, the setup margin check and the mutant proofs, in that order:

- The scan shift simulation passed: 2,344 cycles through nine chains of 18,476 flops, the longest 2,280 (the same chains as release 1.3), 0 output and 0 flop misses, ``phy_burst_en`` never high.
- ``make clock_report`` on the views' parasitics passed with the final stage's figures above.
- The floorplan check passed on the placed layout (0 misses; SLVT 14.3% of 82,950 cells; density 48.8% in the west band, 47.8% and 48.8% in the channels, 49.8% east of the array) and on the final layout (0 misses; SLVT 16.7% of 94,616 cells; density 54.0% in the west band, 56.4% and 57.5% in the channels, 55.8% east of the array, 55.8% over the core).
- ``make check_views`` passed with 0 misses in 213 s: the models within 1.41, 1.32 and 1.04 ps of the layout at SS, TT and FF, all at ``gnt_data[27]`` (hold, falling), over 898 slacks a corner, and the OCV shares within the margins of the integration notes, 34.10 ps of 40 at SS for setup (``sts_tready``) and 57.08 ps of 65 for hold (``scan_out[6]``), 25.16 of 30 and 41.81 of 50 at TT, 19.79 of 25 (``scan_out[0]``) and 33.37 of 40 at FF.
- The four-state simulation passed (3,000 cycles of ``g50_basic`` after 4 cycles of unknown inputs, 0 unknowns at the ports).
- ``make check_setup_margin`` passed: +20.8 ps for ``clk_main`` and +439.0 ps for ``clk_ds`` at SS against 10 ps.
- The mutant proofs passed 8 of 8, the block equivalence proof of the command register reset in 354 s.

Every own check passed, and ``make signoff`` exited with status 0 after 3 hours 50 minutes (3:50:14) at 18.5 GB peak memory (18,516,480 kB resident). The layout picture (runs/placed.png) was then made by ``make picture`` in the clone, and ``signoff run signoff/redshank_utc.toml --record --out build/signoff/record`` renewed runs/signoff.csv from the release layout in the same clone, after the invocation had ended. That run gave SIGNOFF PASS with 29 checks (record not applicable, since it writes the record) and the figures of the invocation: cell area 14,843.5 um2, wire 641,907 um, power 62.113 mW, setup 0.020791 ns and hold 0.004425 ns, with the other figures of the record unchanged.

Change from releases 1.2.1 and 1.3
----------------------------------

Release 1.2.1's flow was run again at commit f953e91 for its final DEF. Its clock tree, global route and detailed route stages had given exactly release 1.2.1's ``figures:`` lines in an earlier rebuild, whose repair round memory stopped; its repair round and final stage ran again in that build beside the release run and gave release 1.2.1's final figures (+29.3 ps at SS, +8.0 ps at FF, 94,386 cells). ``python3 scripts/layout_change.py`` on the two final DEFs counts cells without fill, taps and decaps, macros included:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
   * - release 1.2.1 (94,396 cells)
     - release 1.3.1 (94,626)
     - 13,783
     - 13,553
     - 32,588
     - 80,794
     - 81,258 of the 81,292 nets in both; 12,394 only in release 1.3.1, 12,202 only in release 1.2.1
   * - release 1.2.1
     - release 1.3 (96,508)
     - 16,210
     - 14,098
     - 32,590
     - 80,248
     - 80,714 of 80,747; 14,821 only in release 1.3, 12,747 only in release 1.2.1
   * - release 1.3
     - release 1.3.1
     - 4,818
     - 6,700
     - 58
     - 3,083
     - 60,056 of 88,918; 4,768 only in release 1.3.1, 6,650 only in release 1.3

Against release 1.2.1 both layouts are re-implementations: the new netlist moves nearly every cell and reroutes nearly every net. Against release 1.3, the same placement up to the tree stage keeps all but 3,083 cells in place, and the new tree and its repairs change the hold buffers and the routing.

The worst paths of each clock, from the final stage's log, are in runs/release-1.3.1-paths.txt (scripts/worst_paths.py).
