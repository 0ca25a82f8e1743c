Release 1.2, first rebuild
==========================

Release 1.2 changes the RTL of two units: the fragmenter gains the read debt (interface specification, sections XGEM frames and Packet rates), which adds 563 cells at synthesis, and the ingress parser's command register loads through a multiplexer instead of a clock gate. The flow changes reach back to the tree stage, which now names the nets it adds apart from its cells and repairs setup to 20 ps. The layout was therefore built again from the new netlist rather than patched into release 1.1's database. An incremental ECO would have had to carry the tree stage's renamed nets and its new repair margin into a routed database as well.

This record covers the first such rebuild. It did not sign off, and it is kept as the cause of the fixes in commit ad4dcb8 and of the open items below.

What ran
--------

The working build ran ``make place``, ``make route`` and ``make signoff`` with 8 threads. Its stage inputs equal those of commit d4a9a47 (checked by the stage hashes), except that the repair round's second pass ran by hand with the repair script of commit e579277, after the pass of d4a9a47 stopped on GRT-0116 (below). The second pass's change affects only a global route left with overflow, and the first pass left none, so the first pass was kept. Synthesis ran twice, before and after commit fb21b0f, and gave byte-identical netlists (83,058 cells, 18,472 flip-flops). The commands of the second pass were those of ``ECO_PASS`` in flow/backend.mk. The stage log check was not applied to them, and a search of their logs found none of STA-1652, STA-0349, STA-0101 or EST-0027.

A fresh clone of d4a9a47 ran ``make signoff THREADS=7`` at the same time. It was stopped in the repair round once the outline fault below was found.

Sign-off
--------

``signoff run signoff/redshank_utc.toml`` inside ``make signoff`` gave SIGNOFF FAIL after 1,179 s: 24 checks passed, and ir, clocks, electrical, rebuilt, goals and record failed::

    FAIL  rebuilt      0 of 2 items passed, 0 s
            fail handoff/redshank_utc.lef: differs from build/redshank_utc/views/redshank_utc.lef
            fail handoff/redshank_utc.pins: differs from build/redshank_utc/views/redshank_utc.pins
    FAIL  electrical   11 of 13 items passed, 619 s
            fail slew/func/SS: 2 pins over; worst u_ingress_parser/_10922_/A1 0.3279 ns (at most 0.32), ...
    FAIL  clocks       14 of 16 items passed, 1021 s
            fail slew/func/TT: 60.553 ps (at most 60), u_grant_queue/port_data[45]$_SDFF_PP0_/CLK; 4 of 18472 pins over
    FAIL  ir           1 of 2 items passed, 1089 s
            fail drop/VDD: 3.4124 % (at most 3), 23.9 mV at delaybuf_41_clk_main (55.458, 46.17)
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 35798 (at most 35734)
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.0248, recorded as 0.000225 (within 0.0193)

Lock, size, structure, placement, design, bench (12 runs), crossings, coverage, equivalence, mutants (28 of 30), grid, LVS, parasitics, corners, slack (39 of 39), macros, power (62.1 mW), DRC, gate simulation (24 of 24, on the synthesized netlist, which later rebuilds share, and on this layout's netlist), exceptions, constraints, SDC, routing and the RTL comparison passed. The project's own checks did not run, since the run was stopped once sign-off had ended.

Causes and fixes
----------------

- Outline. The floorplan stage sized the core again from the new netlist's cell area, which made it 0.432 um wider (die 238.464 by 150.12 um) and moved every east pin, so the views differed from release 1.1's abstract and pin list, and the die broke the goal of 35,734 um2. The floorplan now takes the frozen core of 233.712 by 145.80 um and stops if the netlist fills more than 56% of it (commit ad4dcb8). The supply straps are placed from the die's width, and the chip's bump points of the IR check sit on release 1.1's straps, so the VDD drop of 3.41% may come from the same cause. That is not shown yet.
- Signal slew. The repair round repaired slew to the limit on its own extraction, and sign-off's read 327.9 ps against 320 ps on two pins of the ingress parser. The round now repairs slew and capacitance with a 10% margin (commit ad4dcb8).
- Clock slew at TT. Four grant queue port registers on one ``clk_ds`` leaf reached 60.55 ps against 60 ps. At the tree stage the same leaf buffer drove 23 registers over long wires (41.5 ps of wire to ``port_data[34]`` at FF on the placement estimate), and its port registers sat 30.1 to 30.5 ps after the ``clk_ds`` mean at FF, against the plan's 30 ps. The repair round moved that leaf buffer 78.5 um toward its registers. This is not fixed.
- Repair round. The second pass's incremental global route of 55 nets ended with an overflow of 1 on M2, and the stock stop (GRT-0116) ended the round. The round now lets that route end with overflow, prints its table and leaves the overflow to the detailed router, which routed the pass to 0 violations in one attempt (commit e579277).
- Record. Setup slack rose from 0.2 ps to 24.8 ps, beyond the record's tolerance, so the record is renewed after the next whole run.

Setup and hold by stage
-----------------------

The flow's own figures (``figures:`` lines of each stage's log) at SS for setup and FF for hold, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Working build, setup at SS
     - Working build, hold at FF
     - Fresh clone, setup at SS
   * - tree stage, after repair
     - +24.9
     - +0.6
     - +24.9
   * - global route, after repair
     - +14.4
     - +8.6
     - +2.9
   * - detailed route
     - +24.2
     - 0.0
     - +0.8
   * - repair round, after the first pass
     - +24.8
     - -6.8
     - not reached
   * - final layout
     - +24.8
     - +2.7
     - not reached

Release 1.1 read +5.6 ps after the tree and +1.3 ps at global route. The worst path of the final layout runs from the ingress's skid count to the enable of the skid register's clock gate, 24.8 ps, whose clock pin arrives 132 ps before the launching register at SS (runs/layout-1.2-first-paths.txt). The command register's clock gate, release 1.1's worst path, is gone.

Repeatability
-------------

The tree stages of the two runs gave the same figures, but global routing did not: the fresh clone at 7 threads ran one more overflow iteration than the working build at 8 (15 against 14), and its layout then carried 1,598 more cells after global route and read +0.8 ps at SS after detailed routing against +24.2 ps. Release 1.1's runs at 10 and 12 threads had given the same layout. Whether the thread count alone decides it is not settled; two runs at 7 threads from commit ad4dcb8 were started to compare their global routes. The plan's margin of 10 ps at SS rests on the spread of 8.3 ps between release 1.1's two runs, and this pair of runs spread by 23.4 ps after detailed routing, so the margin may not hold in another run.

Change against release 1.1
--------------------------

``python3 scripts/layout_change.py`` on release 1.1's final DEF and this one's gave 9,831 cells added, 10,139 removed, 18,804 resized and 84,827 moved, and 84,855 of the 84,876 nets present in both rerouted. The outline fault moved every cell, so these figures show a re-implementation and not the size of the RTL change.

Second rebuild, tree stage
--------------------------

The working build was then rebuilt from the floorplan with commit ad4dcb8 and 7 threads. At the stop it had passed the tree stage and was in global routing, so only these figures exist. The floorplan gave the frozen outline (core 233.71 by 145.80 um, die 238.03 by 150.12 um, 53.1% filled), and ``.ci/run`` on a fresh clone of commit 8b3e70b passed its eight steps with it. The tree stage read +21.4 ps of setup at SS and +2.6 ps of hold at FF after its repairs, 91,479 cells, and its clock report met every target::

    clock report: clk_ds fast: 237 registers, insertion 95.6 to 125.0 ps, mean 106.7 ps, skew 29.4 ps
    clock report: clk_ds fast: 69 port registers, worst 18.3 ps from the mean, 0 beyond 30 ps
    clock report: every clock within its skew and insertion targets, every port register within 30.0 ps of the mean

The grant queue's port registers, 30.5 ps after the ``clk_ds`` mean at FF in the first rebuild, are within 18.3 ps here, so their leaf's long wires came with the wider outline's placement. Whether their clock slew at TT and the VDD drop pass is known only once this rebuild has been signed off.

Second rebuild, global route
----------------------------

The second rebuild's global route stage, restarted from its tree stage database with the scripts of commit ad4dcb8, read +20.3 ps of setup at SS after its setup repair, and then its hold repair found 4,442 endpoints missing hold, the worst by 49.8 ps (``u_burst_assembler/stream_data[59]``). It was stopped. A session of its own (the same steps, with timing reports between them) showed the cause:

- After the first route, the worst hold path to that register met by 6.85 ps at FF. The capture clock left the ``clk_main`` port at 33.1 ps into ``clkbuf_0_clk_main``, and the port net carried 27.8 fF.
- After ``repair_design`` (94 buffers in 49 nets), legalization and the incremental reroute, the same path missed by 49.8 ps. The port net carried 44.7 fF and the capture clock reached ``clkbuf_0_clk_main`` at 90.0 ps. Neither cell on that net had moved. Its global route now ran from the root buffer at (118, 72) um down to y = 25 um in a staircase of 114 M5 and 38 M6 cells before turning to the port on the east edge.
- The incremental router, when the rerouted nets leave overflow, rips up and reroutes every net that crosses a congested gcell until the overflow is gone, and that took the trunk net, held to M5 and M6 at double spacing, around the congestion.

Commit cbfc7f8 changes the stage (flow/global_route.tcl):

- The incremental reroutes run with ``-allow_congestion``, so only the nets that a repair made or changed are rerouted. Their overflow is read from the router's table and held to 40; the detailed router clears what is left or reports it as violations, which fail the routing stage.
- The tree's cells are held in place (FIRM) while the repairs legalize their buffers, and set back to PLACED before the stage is written.
- The router follows the changes from before each repair. Before, ``global_route -start_incremental`` was given after the setup and hold repairs, so their new buffers were not among the rerouted nets.
- The stage stops if a trunk net's route grew by more than a quarter and 20 um over the repairs. The check was seen to fail on the detoured database with the ``clk_main`` port net's first length halved.

With cbfc7f8, the stage ran from the same tree stage database with 8 threads in 1,562 s:

- The first incremental reroute took 25,999 nets and left no overflow. 1,459 clock nets were rerouted: the leaf nets of moved registers and trunk nets beside moved cells. None grew by more than 13.2 um, counted as the sum of the sides of its global route cells; the largest growths are of gated leaf nets.
- Setup repair went from -38.2 to +20.1 ps. The hold repair started at -1.6 ps (2,728 endpoints under the 10 ps margin), not -49.8 ps.
- Stage figures: setup +18.9 ps at SS (``clk_main``), hold +4.6 ps at FF, 94,261 cells, 61.7% utilization, no overflow after the second reroute, after which 1,478 clock nets, counted against the first route, had changed.

Second rebuild, repair round and sign-off
-----------------------------------------

Detailed routing of the working build ended with 0 violations and +29.3 ps of setup at SS. The repair round of commit cbfc7f8 then stopped in its first pass during the hold repair, on GRT-0232 (routing congestion too high): the repair's buffer was legalized and the router's update of the changed nets, without ``-allow_congestion``, tried to clear the overflow by rerouting every net through a congested gcell and gave up. The fresh clone of cbfc7f8 stopped at the same place. Commit 2244b9a starts the round's incremental routing with ``-allow_congestion``, as its end already had; the round then ran through both passes with 0 router violations in the first attempt of each. The final layout and its sign-off, SIGNOFF PASS with 29 checks, are in runs/release-1.2.rst.
