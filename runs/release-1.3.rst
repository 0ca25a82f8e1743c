Release 1.3: a new layout from the fixed RTL
============================================

Release 1.3 fixes the five faults of release 1.2.1 that the design review lists in its section Faults seen at the ports. The RTL changes touch the scheduler (the grant-size decision at staging and a late check that covers the staging pipeline), the configuration registers (the LINE_TIME refusal and a flag for a command that has not posted its reply), the ingress parser, the fragmenter (which takes the grant-size decision from the release) and the descriptor ring (a 13-bit word count). Synthesis gives 82,815 cells and 18,477 flip-flops against release 1.2.1's 83,058 and 18,472.

The layout was built again from synthesis rather than patched into release 1.2.1's database. The changes reach five units, two of them (the scheduler and the ingress parser) on the paths that set the block's setup margin, and the flow repeats exactly, so a rebuild with the unchanged flow and constraints gives a layout that the flow's own repair has closed at every stage. The outline, pins, pin order, M7 bands and supply straps come from the committed floorplan and are held by sign-off's ``rebuilt`` check against handoff/. No ECO script or metal patch of an earlier layout exists in the tree.

What ran
--------

Commit bb535c6 was cloned into an empty folder outside the working tree, with no build/ folder, and ``make signoff THREADS=14`` ran once under ``/usr/bin/time -v`` with an empty HOME. A copy of release 1.2.1's flow at 4 threads ran beside it at the lowest priority, to rebuild release 1.2.1's final DEF for the change figures below. The clone had no locked limits beside it, so the lock check inside the run had nothing to compare; ``signoff lock`` in the clone, once the locked limits were placed beside it, gave ``LOCK PASS`` (0 of 1 locked files missing or changed).

Stage times from the databases' write times: synthesis to placement 19 min, stitching and clock trees 8 min, global route 55 min, detailed route 51 min, the repair round's first pass 55 min and its second pass 52 min, the final stage 1 min and the views 10 min.

Both passes of the repair round stopped in their first routing attempt on a pin without an access point (DRT-1231): ``u_alloc_scheduler/stage2_offset[17]``'s D pin in the first pass and ``u_grant_queue/port_data[40]``'s scan input in the second. As the flow provides, each attempt removed that pin's net's wires and left its database to a new session, whose attempt ended with 0 violations of the router's own check (eco route, attempt 2, status 0, in both passes). Releases 1.2 and 1.2.1 met no such pin; releases 1.0 and 1.1 did, and the cause is still open (README, Open items).

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside that invocation gave SIGNOFF PASS with 29 checks passed and lock, frozen, antenna, levels and faults not applicable. As soon as the views were written, ``signoff run signoff/redshank_utc.toml --record --out build/signoff/record`` ran beside it in the same clone, to renew runs/signoff.csv from the new layout. It gave SIGNOFF PASS with 28 checks and wrote the record 40 s before the invocation's own record check read the same file, so that check (18 of 18 items) compared the layout with its own figures. Against the record committed at bb535c6, from release 1.2.1's layout, the wire length (654,423 um against 638,573 um, 2.48%) lies outside the 2% that the check allows, so the invocation would have failed on ``record`` had it run alone. The release bar of one invocation is therefore not met: the renewed record is committed, and one ``make signoff`` from a fresh clone of that commit, with the locked limits beside the clone, is the next run.

Lines of the invocation's sign-off run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    4 of 4 items passed, 59 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 101 s
    PASS  bench        16 of 16 items passed, 109 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  crossings    6 of 6 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 651 s
    PASS  electrical   13 of 13 items passed, 1216 s
    PASS  parasitics   3 of 3 items passed, 1221 s
    PASS  corners      11 of 11 items passed, 1224 s
    PASS  slack        39 of 39 items passed, 1226 s
    PASS  macros       15 of 15 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1657 s
    PASS  power        4 of 4 items passed, 1662 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  exceptions   3 of 3 items passed, 1924 s
    PASS  clocks       16 of 16 items passed, 1924 s
    PASS  constrained  19 of 19 items passed, 1924 s
    PASS  sdc          23 of 23 items passed, 1924 s
    PASS  rtl          7 of 7 items passed, 1940 s
    PASS  ir           2 of 2 items passed, 2016 s
    PASS  routing      6 of 6 items passed, 2145 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redshank_utc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Sign-off's worst setup and hold items (the ``--record`` run on the same build)::

    setup/func/SS   0.020961 ns, u_ingress_parser/skid_count[1] to u_ingress_parser/u_skid_first/u_clock_gate/u_cell/ENA
    hold/func/FF    0.006728 ns, u_alloc_scheduler/stage2_alloc_id[12] to u_alloc_scheduler/stage3_alloc_id[12]/D
    hold/func/TT    0.015379 ns, u_fragmenter/u_allocation_queue/g_stage[0].stage_value[105] to u_fragmenter/work_alloc_id[4]/SI
    hold/func/SS    0.026783 ns, u_fragmenter/u_frame_queue/g_stage[2].stage_value[18] to u_fragmenter/u_frame_queue/g_stage[0].stage_next[18]/D

Against release 1.2.1
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2.1 (runs/release-1.2.1.rst)
     - Release 1.3
   * - cells at synthesis (sign-off's count), flip-flops
     - 83,058, 18,472
     - 83,355, 18,477
   * - setup at SS, TT, FF (sign-off's figures)
     - +29.3, +232.7, +300.4 ps
     - +21.0, +223.5, +290.6 ps, the same kind of path at SS (skid count to the skid buffer's clock gate)
   * - hold at SS, TT, FF
     - +26.7, +15.4, +6.9 ps
     - +26.8, +15.4, +6.7 ps
   * - ``clk_ds`` setup at SS (flow)
     - +450.3 ps
     - +434.2 ps
   * - clock slew at TT, port registers from the mean (sign-off, SS)
     - 48.6 ps, 17.2 ps
     - 42.7 ps, 22.8 ps
   * - ``clk_main`` skew at SS and FF (project's clock report)
     - 50.4 and 40.2 ps (``make clock_report``)
     - 77.3 and 54.1 ps (final stage), over the targets of 77 and 50 ps
   * - static IR drop, VDD and VSS
     - 1.92% and 1.85%
     - 1.92% (13.5 mV) and 1.86% (13 mV), at the grant queue macro
   * - power on the sustained workload at TT
     - 61.9 mW
     - 62.2 mW (62.157)
   * - cells in the final layout, cell area
     - 94,386, 14,812 um2
     - 96,498, 14,982 um2
   * - wire length, vias
     - 638,573 um, 1,013,223 vias
     - 654,423 um, 1,033,552 vias
   * - router violations after the repair round
     - 0 in the first attempt of each pass
     - 0 in the second attempt of each pass (DRT-1231 in the first)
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
     - +22.4 ps
     - +1.0 ps
     - 92,543
   * - global route, after repair
     - +20.9 ps
     - +6.3 ps
     - 96,340
   * - detailed route
     - +17.6 ps
     - +2.6 ps
     - 96,340
   * - repair round, second pass start
     - +21.0 ps
     - +0.5 ps
     - 96,479
   * - final
     - +21.0 ps
     - +6.7 ps
     - 96,498

The first pass moved nine clock leaf buffers, legalized 150 cells and routed 300 nets again, and its routing and extraction left only +0.5 ps at FF of the 8 ps that it had repaired to. The second pass legalized 19 cells, routed 38 nets again and ended at +6.7 ps, under its own margin of 8 ps and above the plan's 5 ps. Global routing took 55 minutes against 25 in release 1.2.1, and the layout has 2,112 more cells and 2.5% more wire, most of them hold buffers of the global route stage (3,797 cells there against 2,782 in release 1.2.1).

The project's own checks
------------------------

The final stage's clock report, and ``make clock_report`` on the views' parasitics after it, read ``clk_main`` insertion 295.1 to 372.5 ps at SS (mean 329.1 ps, skew 77.3 ps against the target of 77 ps) and 192.8 to 246.9 ps at FF (skew 54.1 ps against 50 ps), ``clk_ds`` skew 21.4 and 17.3 ps, and every port register within 21.9 ps of its mean. The clock pin of ``u_packet_buffer/u_lower_lane2``'s macro arrives 100.4 ps after the register mean at SS and 103.6 ps at FF, where the tree stage had aimed it early and the clock tree stage's report read +6.0 ps. Its cause has not been read from the layout. Sign-off's own clock checks pass.

``make signoff`` then runs the scan shift simulation, the clock report, the floorplan and final layout checks, the views check, the four-state simulation, the setup margin check and the mutant proofs, in that order. Inside the invocation the floorplan check passed on the placed layout (0 misses; SLVT 14.3% of 82,950 cells; density 48.8% in the west band, 47.8% and 48.8% in the channels, 49.8% east of the array) and on the final layout as below, and the scan shift simulation passed (2,344 cycles through nine chains of 18,476 flops, the longest 2,280, 0 output and 0 flop misses, ``phy_burst_en`` never high); ``make clock_report`` failed on the two skew misses, ``make check_views`` passed with 0 misses in 192 s, and the four-state simulation and ``make check_setup_margin`` passed. The mutant proofs passed 8 of 8. The clock report's misses alone made ``make signoff`` fail: it exited with status 2 after 5 hours 11 minutes (5:10:48) at 18.6 GB peak memory (18,648,148 kB resident), slowed by the sign-off run, the views check and the rebuild of release 1.2.1 that ran beside it. While the invocation built its scan simulation, some of the same targets were also run in the clone on the release layout: ``make clock_report`` gave the figures above and failed on the two skew misses, ``make check_final`` passed with 0 misses (SLVT 16.4% of 96,498 cells; density 54.0% in the west band, 57.3% and 64.0% in the channels, 55.9% east of the array, 56.3% over the core), ``make check_setup_margin`` passed (+21.0 ps for ``clk_main`` and +434.2 ps for ``clk_ds`` at SS), and ``make check_views`` passed with 0 misses in 238 s (the models within 3.94, 3.63 and 2.80 ps of the layout at SS, TT and FF, and the OCV shares within the margins of the integration notes, 33.8 ps of 40 at SS for setup and 56.9 ps of 65 for hold). The mutant proofs passed 8 of 8 and the four-state simulation passed on the release RTL in the working tree.

Change from release 1.2.1
-------------------------

Release 1.2.1's flow was run again at commit f953e91 beside the release run, at 4 threads and the lowest priority, to write its final DEF for ``scripts/layout_change.py``. Its clock tree, global route and detailed route stages gave exactly release 1.2.1's ``figures:`` lines (+21.4, +18.9 and +29.3 ps at SS, 94,261 cells after routing). Its repair round's first routing attempt was then killed (exit status 137) when the machine's memory ran short with the two sign-off runs beside it, so it wrote no final DEF in that run. Its repair round and final stage were run again in the same build beside release 1.3.1's run, gave release 1.2.1's final figures (+29.3 ps at SS, +8.0 ps at FF, 94,386 cells), and wrote the DEF: against it, ``python3 scripts/layout_change.py`` counts 16,210 cells added, 14,098 removed, 32,590 resized and 80,248 moved in release 1.3's final layout, and 80,714 of the 80,747 nets in both rerouted (runs/release-1.3.1.rst).

The worst paths of each clock, from the final stage's log, are in runs/release-1.3-paths.txt (scripts/worst_paths.py).
