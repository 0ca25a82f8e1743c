Runs
====

Each row is one run of the flow or the sign-off command. Slack is at SS (0.63 V, 100 C) with 5% OCV and the setup uncertainty, and before the clock tree it uses ideal clocks and placement parasitics, so it is an estimate. Macro timing rests on the memories' typical view derated by 10%, so every figure here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_main
     - TNS
     - WNS clk_ds
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (cells, um2)
   * - first synthesis, depth 8
     - 22b0094 to a06878b (RTL still landing)
     - synthesis
     -
     -
     -
     -
     -
     -
     - 121,287
     - 16,246
   * - trial, depth 4 (``make BUILD=build/trial place``)
     - 49e4f64
     - detailed placement
     - +38.1 ps
     - 0
     - +510.9 ps
     - not run
     - not run
     - not run
     - 108,705 at synthesis, 109,898 placed
     - 14,540 at synthesis, 22,259 with scan and repair (57%)
   * - area reduction, depth 4 (``make BUILD=build/area synth``)
     - 73706cb
     - synthesis
     -
     -
     -
     -
     -
     -
     - 82,632
     - 11,816
   * - merged RTL, for gate simulation (``make BUILD=build/gs synth``)
     - dc742c7
     - synthesis
     -
     -
     -
     -
     -
     -
     - 82,801
     - 11,836
   * - first back-end pass, 108,705-cell netlist (build/trial_old)
     - 5f260cd
     - whole sign-off
     - -19.9 ps (sign-off); +5.9 ps (flow)
     - -26.8 ps
     - +463.6 ps (flow)
     - -0.4 ps at FF
     - 0
     - M6.W.3, 58 markers in 89 of 442 windows
     - 122,109
     - 18,036 (61.9%)
   * - frozen netlist, routed (build/redshank_utc)
     - 2596ab7
     - whole sign-off
     - +14.0 ps
     - 0
     - +423.8 ps (flow)
     - -4.65 ps at FF, 29 endpoints
     - 0
     - M6.W.3, 39 markers in 77 of 384 windows
     - 97,490
     - 15,155 (62.8%)
   * - closure rebuild, routed (build/redshank_utc, final from the routed database)
     - 9cca72f
     - whole sign-off
     - +3.1 ps
     - 0
     - +466.5 ps (flow)
     - +2.3 ps at FF
     - 0
     - none beyond a stock block's
     - 94,824
     - 14,823 (62.1%)
   * - closure rebuild after the repair round (build/redshank_utc, ``make final``, ``make signoff``)
     - 4a7a0aa
     - whole sign-off, SIGNOFF PASS
     - +0.2 ps
     - 0
     - +452.2 ps (flow)
     - +2.9 ps at FF
     - 0
     - none beyond a stock block's
     - 94,830
     - 14,823 (61.8%)
   * - release 1.0: fresh clone, ``make signoff THREADS=8`` (runs/release-1.0.rst)
     - 9d94ba9
     - whole sign-off, SIGNOFF PASS; 77 violations of the router's own check left by the repair round
     - +9.1 ps
     - 0
     - +450.8 ps (flow)
     - +3.1 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows
     - 94,830
     - 14,823 (61.8%)
   * - release run's routed layout, repair round again with each routing attempt in a session of its own (a copy, scripts of c727253, 6 threads; runs/closure.rst)
     - c727253
     - repair round's detailed routing: DRT-1231 in the first attempt, 0 violations of the router's check in the second
     -
     -
     -
     -
     -
     - router's check clean
     -
     -
   * - working build, two-pass repair round with driver copies (``make signoff THREADS=5``; runs/closure.rst)
     - dea8be5
     - whole sign-off, SIGNOFF PASS; clock report meets every target (``clk_main`` skew 42.5 ps at FF)
     - +2.6 ps
     - 0
     - +452.0 ps (flow)
     - +5.1 ps at FF
     - 0
     - none beyond a stock block's; router's check clean
     - 95,011
     - 14,837 (61.8%)
   * - closure run: fresh clone, ``make signoff THREADS=10`` (runs/closure-fresh-clone.rst)
     - dea8be5
     - whole sign-off, SIGNOFF PASS; clock report meets every target (``clk_main`` skew 42.4 ps at FF); router's check clean after DRT-1231 and a new-session attempt
     - +10.9 ps
     - 0
     - +450.6 ps (flow)
     - +5.0 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean
     - 95,002
     - 14,836 (61.8%)
   * - release 1.1: fresh clone, ``make signoff THREADS=12`` (runs/release-1.1.rst)
     - 54ba4f2 (tag ``v1.1``)
     - whole sign-off, SIGNOFF PASS with 29 checks; final DEF byte-identical to the closure run's; router's check clean after DRT-1231 and a new-session attempt
     - +10.9 ps
     - 0
     - +450.6 ps (flow)
     - +5.0 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean
     - 95,002
     - 14,836 (61.8%)
   * - release 1.2, first rebuild: working build, ``make signoff THREADS=8`` (runs/layout-1.2-first.rst)
     - d4a9a47 (second pass of the repair round with e579277)
     - whole sign-off, SIGNOFF FAIL: outline 0.432 um wider than release 1.1's, signal slew, clock slew at TT, VDD drop 3.41%, record; router's check clean
     - +24.8 ps
     - 0
     - +386.4 ps (flow)
     - +2.7 ps at FF (flow)
     - 0
     - none beyond a stock block's; router's check clean
     - 94,694
     - 14,829 (61.7%)
   * - release 1.2, second rebuild: working build, tree stage at 7 threads, global route on at 8, ``signoff run --record`` (runs/layout-1.2-first.rst, runs/release-1.2.rst)
     - ad4dcb8 (tree stage), cbfc7f8 (global route), 2244b9a (repair round on)
     - whole sign-off, SIGNOFF PASS with 29 checks (record written, not compared); final DEF byte-identical to the release run's
     - +29.3 ps
     - 0
     - +450.3 ps (flow)
     - +3.9 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean
     - 94,284
     - 14,804 (61.7%)
   * - release 1.2: fresh clone, three invocations at 7 threads (runs/release-1.2.rst)
     - cbfc7f8 (to detailed route), 2244b9a (repair round to views), 8dab6f0 (sign-off)
     - whole sign-off, SIGNOFF PASS with 30 checks, every own check passing
     - +29.3 ps
     - 0
     - +450.3 ps (flow)
     - +3.9 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean
     - 94,284
     - 14,804 (61.7%)
   * - release 1.2.1: fresh clone, ``make signoff THREADS=14`` (runs/release-1.2.1.rst)
     - f953e91
     - whole sign-off, SIGNOFF PASS with 30 checks, every own check passing; one invocation from an empty build/
     - +29.3 ps
     - 0
     - +450.3 ps (flow)
     - +6.9 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean
     - 94,386
     - 14,812 (61.7%)
   * - release 1.3, fresh clone (sign-off PASS with 29 checks, lock not compared, record read after a renewal beside it)
     - bb535c6
     - final layout, views, sign-off
     - +21.0 ps
     - 0
     - +434.2 ps (flow)
     - +6.7 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean in the second attempt of each pass
     - 96,498
     - 14,982 (62.2%)
   * - trial: release 1.3.1's tree stage on release 1.3's stitched database (release-1.3.1.rst)
     - 70388d8
     - clock trees; clock report meets every target (``clk_main`` skew 61.0 ps at SS, 43.1 ps at FF)
     - +21.1 ps
     - 0
     - +453.7 ps (flow)
     - +0.7 ps at FF (estimate)
     -
     -
     - 92,019
     - 14,648 (61.3%)
   * - release 1.3.1, fresh clone (sign-off PASS with 30 checks, lock and record included)
     - 70388d8
     - final layout, views, sign-off; clock report meets every target (``clk_main`` skew 70.4 ps at SS, 49.0 ps at FF)
     - +20.8 ps
     - 0
     - +439.0 ps (flow)
     - +4.4 ps at FF
     - 0
     - none beyond a stock block's on 77 of 384 windows; router's check clean in the first attempt of each pass
     - 94,616
     - 14,844 (61.8%)

Records
-------

- synthesis-depth.rst: the first synthesis, the cell count per unit, the choice of ``LOOKAHEAD_DEPTH`` and the area reduction at depth 4.
- placement-trial.rst: the first placement of the full design on the planned floorplan.
- bench-first.rst: the first top-level bench runs on the integrated RTL.
- bench-mutants.rst: the resets run settled, the first mutant and coverage runs, the stricter burst report check and the RTL fix it led to, the mutants of the merged RTL, and mutant 5 caught once the descriptor write of a quiet ingress was frozen into the specification.
- gate-simulation.rst: the testbench on the synthesized netlist from random starts, and the power-on cycles it no longer judges.
- own-checks.rst: each of the project's own checks seen to fail on a bad input.
- backend-first.rst: scan stitching, clock trees and routing of the 108,705-cell netlist, with the scan shift simulation.
- signoff-first.rst: the first whole sign-off run and the cause of each class of failure.
- rtl-freeze.rst: the frozen RTL, its outline at 53% and the testbench's frozen latency figures.
- signoff-frozen.rst: the frozen netlist through the back end and the whole sign-off run, and the repair round.
- closure.rst: the cause and fix of each sign-off miss of the frozen run, the trials behind them, the rebuild, the repair round and their sign-off.
- release-1.0.rst: one ``make signoff`` from a fresh clone at the release commit, with the worst paths of each clock in release-1.0-paths.txt.
- closure-fresh-clone.rst: one ``make signoff`` from a fresh clone at commit dea8be5, the scripts of the two-pass repair round, with the worst paths of each clock in closure-fresh-clone-paths.txt.
- release-1.1.rst: one ``make signoff`` from a fresh clone at the commit of release 1.1, with the worst paths of each clock in release-1.1-paths.txt.
- layout-1.2-first.rst: the first rebuild of release 1.2 from its RTL, its sign-off misses and their causes, setup by stage in two runs of the same scripts, with the worst paths of each clock in layout-1.2-first-paths.txt, and the second rebuild's tree and global route stages with the clock trunk detour that the incremental global route made.
- release-1.2.rst: the fresh-clone run of release 1.2 in three invocations, against release 1.1, setup and hold by stage, with the worst paths of each clock in release-1.2-paths.txt.
- release-1.2.1.rst: one ``make signoff`` from a fresh clone at the commit of release 1.2.1, against release 1.2, setup and hold by stage, the layout change against releases 1.2 and 1.1, with the worst paths of each clock in release-1.2.1-paths.txt.
- release-1.3.rst: one ``make signoff`` from a fresh clone at the commit of release 1.3, the parallel record renewal that its record check read, against release 1.2.1, setup and hold by stage, and the final stage's clock report, with the worst paths of each clock in release-1.3-paths.txt.
- release-1.3.1.rst: the trial of the new tree stage, one ``make signoff`` from a fresh clone at the commit of release 1.3.1, against release 1.3, setup and hold by stage, the project's own checks, and the layout change against releases 1.2.1 and 1.3, with the worst paths of each clock in release-1.3.1-paths.txt.
- closure-two-pass-paths.txt: the worst setup and hold path of each clock in the working build's layout after the two-pass repair round (runs/closure.rst).
