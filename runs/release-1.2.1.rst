Release 1.2.1: one ``make signoff`` from a fresh clone
======================================================

Release 1.2.1 is release 1.2's RTL with one change to the repair round: it repairs hold to 8 ps instead of 5 ps (flow/eco.tcl), because release 1.2 ended at +3.9 ps at FF, under the 5 ps that the plan leaves for timing at the chip level (runs/release-1.2.rst, section Setup and hold by stage).

What ran
--------

Commit f953e91 was cloned into an empty folder outside the working tree, set up so that the lock check could compare the limits file with its locked copy. There was no build/ folder. ``make signoff THREADS=14`` then ran once under ``/usr/bin/time -v`` with an empty HOME, alone on the machine. It built every stage from synthesis to the views, ran sign-off and the project's own checks, and exited with status 0 after 154 minutes (2:34:19) at 18.2 GB peak memory (18,212,688 kB resident).

Stage times (s): stitch 91, clock trees 340, global route 1,472, detailed route 2,105, repair round 161 and 952 of routing, then 159 and 949 of routing, final 184, views 64, and 85, 87 and 82 for the SS, TT and FF models.

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside that invocation gave **SIGNOFF PASS**: 30 checks passed, lock, rebuilt and record among them, and frozen, antenna, levels and faults had nothing to judge. The record check compared the run's figures with runs/signoff.csv as written from release 1.2's layout, and every one lay within 2% (for a slack, 2% of the period).

Lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    6 of 6 items passed, 54 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  grid         7 of 7 items passed, 86 s
    PASS  crossings    6 of 6 items passed, 121 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 210 s
    PASS  lvs          7 of 7 items passed, 313 s
    PASS  parasitics   3 of 3 items passed, 371 s
    PASS  electrical   13 of 13 items passed, 371 s
    PASS  corners      11 of 11 items passed, 372 s
    PASS  slack        39 of 39 items passed, 372 s
    PASS  power        4 of 4 items passed, 584 s
    PASS  macros       15 of 15 items passed, 616 s
    PASS  drc          3 of 3 items passed, 638 s
    PASS  gatesim      24 of 24 items passed, 672 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  exceptions   3 of 3 items passed, 750 s
    PASS  constrained  19 of 19 items passed, 750 s
    PASS  clocks       16 of 16 items passed, 750 s
    PASS  sdc          23 of 23 items passed, 751 s
    PASS  routing      6 of 6 items passed, 858 s
    PASS  rtl          7 of 7 items passed, 869 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS redshank_utc: 30 passed; not applicable: frozen, antenna, levels, faults

Sign-off's hold items at FF::

    hold/func/FF    0.006902 ns (at least 0), ing_tlast to u_ingress_parser/port_beat[20]$_SDFF_PP0_/D
    hold/func/TT    0.015447 ns (at least 0), u_fragmenter/u_allocation_queue/g_stage[0].stage_next[36]$_DFF_P_/QN to u_fragmenter/u_allocation_queue/g_stage[0].stage_next[35]$_DFF_P_/SI
    hold/func/SS    0.026724 ns (at least 0), u_config_regs/g_ploam[1].u_ploam/stored[30]$_SDFF_PP1_/QN to u_fragmenter/u_ploam_queue/g_stage[3].stage_next[62]$_DFF_P_/D

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs/release-1.2.rst)
     - Release 1.2.1
   * - setup at SS, TT, FF
     - +29.3, +232.7, +300.3 ps
     - +29.3, +232.7, +300.4 ps, the same worst path at SS
   * - hold at SS, TT, FF (sign-off)
     - +25.8, +15.4, +3.9 ps
     - +26.7, +15.4, +6.9 ps
   * - worst hold path at FF
     - a data input of the packet buffer's upper lane 3 macro
     - the input ``ing_tlast`` to ``u_ingress_parser/port_beat[20]``
   * - ``clk_ds`` setup at SS
     - +450.3 ps
     - +450.3 ps
   * - clock slew at TT, port registers from the mean (sign-off, SS)
     - 48.6 ps, 17.2 ps
     - 48.6 ps, 17.2 ps
   * - ``clk_main`` skew at SS and FF (clock report)
     - 50.4 and 40.2 ps
     - 50.4 and 40.2 ps
   * - static IR drop, VDD and VSS
     - 1.92% and 1.85%
     - 1.92% (13.4 mV) and 1.85% (13 mV)
   * - power on the sustained workload at TT
     - 61.9 mW
     - 61.9 mW (61.898)
   * - cells in the final layout, cell area
     - 94,284, 14,804 um2
     - 94,386, 14,812 um2
   * - wire length, vias
     - 638,452 um
     - 638,573 um, 1,013,223 vias
   * - router violations after the repair round
     - 0 in the first attempt of each pass
     - 0 in the first attempt of each pass
   * - SLVT share in the final layout
     - 16.8%
     - 16.7%
   * - abstract LEF and pin list
     - byte-identical to release 1.1's hand-off
     - byte-identical (sign-off's ``rebuilt``)
   * - views check, model against the layout
     - within 2.25, 1.81 and 1.65 ps at SS, TT and FF
     - the same

Every stage up to detailed routing gave the same ``figures:`` lines as release 1.2's clone at 7 threads. The repair round's first pass found 118 endpoints under the 8 ps margin at FF and inserted 118 hold buffers, moved nine clock leaf buffers as in release 1.2, and rerouted 254 nets; its second pass inserted 7 hold buffers and rerouted 14 nets. Each routing attempt ended with 0 violations of the router's own check.

``scripts/layout_change.py`` counts the change from release 1.2's final DEF to this one (fill, taps and decaps left out, as the script counts cells): 104 cells added, 2 removed, none resized, 11 moved, and 153 of the 93,390 common nets rerouted. Against release 1.1's final DEF it counts 10,839 cells added, 11,455 removed, 18,588 resized and 83,514 moved, and 83,590 of 83,623 common nets rerouted, which is the re-implementation of release 1.2 (runs/layout-1.2-first.rst). Release 1.1's final build is no longer in the build folder, so its DEF for that count was written from a copy of its repair round's database kept outside the repository, with the final stage's renaming of 15 cells applied. Its wire length on each layer equals, within 1 um, what release 1.1's last routing attempt logged.

The final DEF is byte-identical to that of the trial recorded with commit f953e91, which ran the new repair round on a copy of release 1.2's routed database with 14 threads.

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
     - 94,379
   * - final
     - +29.3 ps
     - +8.0 ps
     - 94,386

The first pass repaired hold at FF to 8 ps on its estimate, and its routing and extraction left +3.3 ps, as in release 1.2, where the pass had repaired to 5 ps. The second pass, on extracted parasitics of that routing, then found 12 endpoints under 8 ps and its repair held. Sign-off reads +6.9 ps at FF at an input port path, where the flow's final stage reads +8.0 ps at a register pair (``u_fragmenter/u_ploam_queue``). The difference comes from the port budgets. The SDC counts them from the mean clock arrival at the registers when it is read, and the final stage and the repair round read it with the slow and the fast corner loaded in one session, where sign-off times one corner at a time. A timing session on the clone's final database and extracted parasitics shows it on the sign-off path:

.. list-table::
   :header-rows: 1

   * - Session
     - Clock arrival that the input budget counts from, at FF
     - Hold slack, ``ing_tlast`` to ``u_ingress_parser/port_beat[20]``
   * - FF alone, as sign-off times it
     - 177.36 ps
     - +6.90 ps
   * - SS and FF, as the final stage and the repair round time it
     - 178.65 ps
     - +8.20 ps

The repair round therefore saw every input port path at FF 1.3 ps better than sign-off does, and repaired those paths to 8 ps on that view. Reading the budgets in a session of one corner for the hold repair at FF is left to the next layout, since it changes the repair round. The worst paths of each clock are in runs/release-1.2.1-paths.txt (scripts/worst_paths.py on the final stage log).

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
     - pass, 0 misses; density placed 48.8% (west band), 47.3% and 48.7% (channels), 49.6% (east); final 53.5%, 56.3% and 58.3%, 55.6%; SLVT share 14.4% placed and 16.7% final; four M7 bands, 33.34% of the die width, no block shape inside
   * - views check (``make check_views``)
     - pass in 170 s; the models agree with the layout within 2.25 ps at SS, 1.81 ps at TT and 1.65 ps at FF (tolerance 6 ps)
   * - four-state simulation (tests/xcheck/run.sh)
     - pass
   * - setup margin (``make check_setup_margin``)
     - pass: ``clk_main`` +29.3 ps and ``clk_ds`` +450.3 ps at SS against 10 ps

The layout picture in the README is of this run's final layout (``make picture`` on the clone's build).

The clock wire report (``make clock_wires``), which ``make signoff`` does not run, was run afterwards on the clone's final layout with 4 threads. It found 2,482 tree loads on 608 buffer-driven tree nets and none with more than 20 ps of wire at FF; the largest is 18.1 ps, from ``clkbuf_5_21_0_clk_main_regs`` to two of its 16 leaf buffers, 43 and 47 um away, as in release 1.2.

The same layout at later commits
--------------------------------

The commits after f953e91 change the testbench and its vectors (burst enables, beats and burst reports found by their reset epoch, runs/bench-mutants.rst), add proofs of four hand mutants and run them in ``make signoff``, and change documents. No stage of the flow reads them. ``make signoff THREADS=14`` at commit 12d4336, in the same clone after the release run, rebuilt no stage and ran sign-off, the project's own checks and the mutant proofs on the release layout in 37 minutes (11.3 GB peak). It gave SIGNOFF PASS with 30 checks, bench, gate simulation, mutants, coverage and record among them, ``PROOFS PASS: 8 of 8 proved``, every other own check passing, and exit status 0.

A following ``signoff run signoff/redshank_utc.toml --record`` in the clone at 12d4336 gave SIGNOFF PASS with 29 checks and wrote runs/signoff.csv from the release layout, so later runs are compared with release 1.2.1's figures (hold at FF 0.006902 ns, cell area 14,811.7 um2, wire 638,573 um) instead of release 1.2's.

What was not checked
--------------------

- No run of these scripts on another machine was made. The stages up to detailed routing repeat release 1.2's at 7, 8 and 14 threads on this machine.
- The mutant proofs (``make mutant_proofs``) were not part of ``make signoff`` at f953e91; they ran at 12d4336 on the same layout (above).
- The two timing sessions of the hold table above ran once each, outside the flow, with 4 threads: one read only the FF Liberty, the other the flow's set-up of both corners (flow/common.tcl), and each read the final database, the final stage's extraction and constraints/flow.sdc. The flow was not changed for it.
