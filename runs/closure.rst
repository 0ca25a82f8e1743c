Closure of the frozen netlist
=============================

The whole sign-off run of the frozen netlist (runs/signoff-frozen.rst) failed on hold at FF, signal slew, clock slew, M6.W.3 and VDD drop, and the project's clock report found one port register 31.2 ps from the mean. Each class was traced to the stage that makes it, fixed there, and the flow was run again from the floorplan (the placement came out the same, cell for cell). The trials below ran on copies of the frozen databases, in folders of their own under the build folder, and were not kept.

Clock trees
-----------

The tree builder chose a BUFx24 for every buffer it placed (2,263 of them) and added 1,300 dummy loads to balance them. Its clusters put gated branches one buffer level above or below each other, about 17 ps a level at SS, and the free registers alone spread over 51 ps. Trials of the tree stage alone on the frozen placement (flow/cts.tcl up to the tree, clock report before any repair):

.. list-table:: Tree trials on the frozen placement, clk_main register arrivals with placement parasitics
   :header-rows: 1

   * - Buffers
     - Insertion at SS
     - Skew at SS
     - Skew at FF
   * - builder's choice (every buffer BUFx24), frozen run
     - 375.0 to 476.5 ps
     - 101.6 ps
     - 74.5 ps
   * - LVT x4 to x12 under an x24 root
     - 357.3 to 430.2 ps
     - 72.8 ps
     - 50.1 ps
   * - SLVT x4 to x12 under an x24 root (kept)
     - 313.6 to 378.3 ps
     - 64.7 ps
     - 44.9 ps
   * - the same with level balancing
     - 313.6 to 378.3 ps
     - 64.7 ps
     - 44.9 ps
   * - the same with level balancing and no sink clustering
     - 307.6 to 365.8 ps
     - 58.1 ps
     - 51.2 ps

Level balancing changes nothing while the sinks are clustered. Without clustering it narrows SS and widens FF, and FF sets the hold repair, so the clustered SLVT tree was kept. It adds about 2,900 SLVT cells.

In the frozen run each macro clock pin hung on a register leaf, with up to 53 um of wire, which slowed the edge at that leaf's registers to 76.9 ps at TT. The tree stage now gives each macro pin a BUFx6f of its own beside a tree buffer within 60 um, aimed 30 ps ahead of the registers that launch the macro's inputs. The first aim, with 18 ps for the buffer and 0.4 ps/um for its wire, came out 30 to 63 ps late, so the stage measures each buffer and aims a second time::

    cts: u_packet_buffer/u_upper_lane0/u_macro/clk at 385.3 ps against 322.7, fed again from u_status_tx/delaynet_32_clk_main
    cts: u_packet_buffer/u_upper_lane0/u_macro/clk clock at 311.2 ps, target 322.7 ps

The early macro clocks, the smaller skew and the port registers delayed beyond 15 ps (three in clk_main, three in clk_ds) took the hold buffers of the tree stage from 9,726 to 4,377 and its cells from 95,643 to 91,427.

Wire estimates and slew
-----------------------

The 25 slew misses of the frozen run lay on nets of the descriptor ring and the ingress parser with small drivers. The worst, ``buffer_free_words[41]``, runs 60 um from (115, 44) to (64, 53) um. Its estimate was 11.1 fF of wire and 180 ps of slew at SS, and its extraction 31.7 fF and 580 ps. scripts/wire_estimate.tcl compared the placement estimate with the extraction on every 25th net of the frozen layout::

    wire estimate: 3867 of 96693 nets sampled
    wire estimate: extracted over estimated capacitance, 10% of 1752 nets at or below 0.83
    wire estimate: extracted over estimated capacitance, 50% of 1752 nets at or below 1.02
    wire estimate: extracted over estimated capacitance, 90% of 1752 nets at or below 1.24
    wire estimate: extracted over estimated capacitance, 99% of 1752 nets at or below 1.47

The platform's wire model tracks extraction on the median net, so it is kept. The misses lie in the tail, where ``buffer_free_words[41]`` has 2.9 times its estimate. Slew and capacitance are now repaired with a margin of 35% in the tree stage and after global routing, which covers the 99th percentile, and the repair round repairs them again on the extracted layout.

Power grid and bump map
-----------------------

The VDD drop of the frozen run was 18 to 19 mV over most of the west half, where the eight buffer macros draw 33 of the 61.5 mW, and peaked at 26.3 mV among clock buffers at (57.5, 46.2) um, midway between feed columns. VSS had six feed columns over the die against five for VDD. The M8 and M9 straps were 1.6 um every 21.6 um, a fourteenth of each layer per rail. They are now 1.8 um every 10.8 um, VSS and VDD interleaved 5.4 um apart, and the bump lattice alternates the rails along each row and between rows, so VDD has 16 bumps and VSS 17 at the same density as before (scripts/bump_map.py). A trial rebuilt only the grid on the frozen final layout and ran ``signoff run signoff/redshank_utc.toml --only ir`` on it::

    drop/VDD  2.6643 % (at most 3), 18.6 mV at delaybuf_56_clk_main (57.51, 46.17)
    drop/VSS  1.8557 % (at most 3), 13 mV at u_grant_queue/u_grant_ram/u_macro (101.72, 134.04)

The clock tree of that trial was still the frozen one, with its BUFx24 buffers.

Repair round
------------

The repair round on the frozen layout stopped in detailed routing on DRT-1231, a register D pin of the fragmenter's message queue without an access point. The round now keeps every cell that it legalizes one site clear of its neighbours, and a pin that still loses its access has its net routed again, up to five times. A trial of that round on the frozen routed layout (451 changed cells, 1,451 nets) still stopped on DRT-1231, first at ``head_data[296]`` SE and after its net was routed again at ``g_stage[3].stage_next[168]`` D, both registers of ``u_fragmenter/u_ploam_queue`` near (156, 59) um among BUFx24 tree leaves and a dummy load. Each retry routes the whole design again (about 25 minutes), and the trial was stopped. The cause was not settled. On the rebuilt layout the round changes far fewer cells (see below), and it skips routing when it has nothing to repair. A first run of the round on the rebuilt layout routed its changes to no violation and then stopped on the path of its marker report, which the router was given unexpanded (ODB-0269); the path is now expanded.

Rebuild and sign-off
--------------------

The flow ran again from the floorplan with these changes (commits fdedf26 to 9cca72f, ``make final THREADS=8`` in build/redshank_utc). The placement was the same as the frozen run's.

.. list-table:: Stages of the frozen netlist before and after (flow figures, SS setup, SS and FF hold)
   :header-rows: 1

   * - Stage
     - Frozen run
     - Rebuild
   * - tree, after repair: setup, hold SS, hold FF, cells
     - +5.3, +14.2, +2.2 ps, 95,643
     - +5.6, +19.8, +1.0 ps, 91,427
   * - global route, before repair
     - not kept
     - -55.4 ps setup, -59.2 ps hold at FF
   * - global route, after repair
     - +5.9, +22.5, +2.3 ps, 97,490
     - +1.3, +26.8, +8.2 ps, 94,824
   * - detailed route, extracted
     - +14.0, +14.2, -4.7 ps, 0 violations
     - +3.1, +25.4, +2.5 ps, 0 violations
   * - time, tree to detailed route
     - 102 min
     - 108 min

The final stage then ran on the routed database (``FINAL_SOURCE=routed``, in a folder of its own), and ``signoff run signoff/redshank_utc.toml -j 6`` judged it in 30 minutes, with the limits of the lock. Its verdict was SIGNOFF FAIL: 23 checks passed, and slack, ir and drc failed only on pending rows that no longer fail, electrical on one scan net, and record on figures that the frozen run had recorded. Clock slew stayed open.

.. list-table:: Sign-off of the frozen run and of the routed rebuild
   :header-rows: 1

   * - Item
     - Frozen run
     - Routed rebuild
   * - setup, worst at SS
     - +14.0 ps
     - +3.1 ps
   * - hold, worst at FF
     - -4.65 ps, 29 endpoints
     - +2.3 ps
   * - signal slew over 320 ps at SS
     - 25 pins, worst 580 ps
     - 6 pins on one net, worst 435.5 ps
   * - clock slew over 60 ps at TT
     - 39 pins, 76.9 ps
     - 24 pins, 76.8 ps
   * - DRC beyond a stock block's
     - M6.W.3, 39 markers
     - none
   * - IR drop VDD, VSS
     - 3.76%, within 3%
     - 2.76% (19.3 mV at delaybuf_45_clk_main, (62.96, 46.17) um), 1.86% (13 mV at the grant macro, (101.72, 134.04) um)
   * - power on the workload
     - 61.5 mW
     - 61.9 mW, 10.0 mW of it in the clock trees
   * - cells, cell area
     - 97,490, 15,155 um2
     - 94,824, 14,823 um2
   * - register clock skew at SS, FF (project's clock report)
     - 90.0 ps at SS
     - 73.6 ps, 54.5 ps
   * - worst port register from the mean at SS
     - 31.2 ps
     - 29.5 ps

Some lines of the run::

    PASS  lvs          7 of 7 items passed, 354 s
    FAIL  electrical   9 of 15 items passed, 743 s
            fail slew/func/SS: 6 pins over; worst u_config_regs/reply[29]$_SDFFE_PP0P_/SI 0.4355 ns (at most 0.32), u_burst_assembler/_3545_/B 0.3686 ns (at most 0.32)
    PASS  power        4 of 4 items passed, 775 s
            fail slew/func/TT: 76.795 ps (at most 60), u_grant_queue/port_data[30]$_SDFF_PP0_/CLK; 24 of 18465 pins over
    PASS  gatesim      22 of 22 items passed, 1333 s
    PASS  mutants      2 of 2 items passed, 1546 s
    SIGNOFF FAIL redshank_utc (not signed off): 23 passed; failed: ir, drc, slack, electrical, record; open: clocks

The remaining slew misses are one scan hop of 53 um from a burst assembler register to a configuration register, whose wire extracted at 2.4 times the estimate. The clock slew misses are the 23 grant port registers and one other, whose leaf buffer the tree builder left 72 um away beside the grant macro. The VDD peak now sits on a single BUFx24 that the builder used as a delay buffer. At FF, the register skew of 54.5 ps misses the plan's 50 ps.

The repair round on the rebuilt layout moved 14 tree leaf buffers of four registers or more that stood more than 20 um from their registers, repaired one slew, one setup and five hold endpoints, and rerouted 40 nets. Its detailed routing ended with no violation and no DRT-1231 stop, and the round took 1,718 s (``make final THREADS=10``).

Sign-off of the repair round's layout
-------------------------------------

``make views THREADS=6`` built the views from that final database, and ``make signoff THREADS=6`` judged it with the scripts of commit 4a7a0aa. Its sign-off run failed only on the pending rows of slew, clock slew and the record that no longer failed, so those rows left the list, and ``signoff run signoff/redshank_utc.toml --record -j 6`` on the same layout gave SIGNOFF PASS with 28 checks passed and renewed runs/signoff.csv (commit 9d94ba9). The project's own checks in the same ``make signoff``: the scan shift simulation passed on all nine chains, the floorplan check on the placed and the final layout and the views check passed with no miss, the four-state simulation passed, the clock report missed the plan's 50 ps ``clk_main`` skew at FF (54.4 ps), and the listed fault's run failed as expected.

.. list-table:: Routed rebuild and the layout after the repair round
   :header-rows: 1

   * - Item
     - Routed rebuild
     - After the repair round
   * - setup, worst at SS
     - +3.1 ps
     - +0.2 ps, a clock gate enable in the ingress parser (u_ingress_parser/u_command/u_clock_gate)
   * - hold, worst at FF and SS
     - +2.3 ps, +22.6 ps
     - +2.9 ps, +22.9 ps
   * - signal slew at SS
     - 6 pins over 320 ps, worst 435.5 ps
     - none over, worst 298.9 ps
   * - clock slew at TT
     - 24 pins over 60 ps, 76.8 ps
     - none over, worst 52.2 ps
   * - port registers from the mean at SS (sign-off)
     - pass
     - 27.9 ps against 48.2 ps for ``clk_main``, 15.9 ps against 64.3 ps for ``clk_ds``
   * - IR drop VDD, VSS
     - 2.76%, 1.86%
     - 2.77% (19.4 mV at delaybuf_45_clk_main, (62.96, 46.17) um), 1.86% (13 mV at the grant macro)
   * - power on the workload
     - 61.9 mW
     - 61.9 mW
   * - cells, cell area
     - 94,824, 14,823 um2
     - 94,830, 14,823 um2
   * - register clock skew at SS, FF (project's clock report)
     - 73.6 ps, 54.5 ps
     - 74.0 ps, 54.4 ps

Some lines of the run::

    PASS  electrical   13 of 13 items passed, 702 s
    PASS  slack        39 of 39 items passed, 704 s
    PASS  ir           2 of 2 items passed, 924 s
    PASS  clocks       16 of 16 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1636 s
    SIGNOFF PASS redshank_utc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The repair round's setup repair read +9.5 ps at the clock gate enable after a pin swap, on the extracted wires of the routed layout, and extraction of the rerouted layout gave +0.2 ps. The round does not extract again after its own routing, so a change that its routing costs is seen only by the final stage.

The 54.4 ps of register skew at FF comes from both ends of the tree: the registers behind the ingress parser's three lane clock gates arrive last (243.8 to 245.2 ps at FF, 362 to 364 ps at SS), and those on the packet buffer's holding-clock leaves first (191 ps). The 100 registers at either end make 4.5 ps of the skew. Closing it means balancing those gated branches in the tree stage and a rebuild from there; hold passes at FF, which is what the target serves. The registers' arrivals were read from the final database with both extracted corners loaded, by a script that was not committed.

Register skew at FF and the repair round's routing
--------------------------------------------------

Cause of the skew. The arrival of every ``clk_main`` register clock pin at FF, and the wire delay from each clock tree driver to each of its loads (the late arrival at the load less that at the driver), were read from the working build's final layout with both extracted corners loaded, by scripts that were not committed. The latest registers were those behind the ingress parser's three lane clock gates (243.3 to 245.2 ps) and, next, behind the packet buffer's first capture gates (238 to 239 ps). Both branches pass through one tree net: the tree builder stood a latency-balancing buffer, ``delaybuf_45_clk_main`` (BUFx24), beside its parent, and it drove four leaf buffers up to 66 um away. The wire to ``clkbuf_leaf_1_clk_main`` (43 um, the lane gates and the second-entry gate) took 24.4 ps at FF and the wire to ``clkbuf_leaf_69_clk_main`` (66 um, the packet buffer's first capture and data gates) 22.8 ps, about as much as at SS, since a wire's delay does not shrink at FF as the buffers' delays do. No other tree load's wire took more than 17.3 ps. Without those two branches the latest register arrived at 233.2 ps, 42.4 ps after the earliest.

Fix. The repair round gives a tree load whose wire takes more than 20 ps at FF a copy of its driver, fed from the driver's input net and standing beside it, so that the long wire carries that load alone (flow/eco.tcl). In the working build the first pass gave exactly those two loads a copy (22.6 and 24.2 ps measured there), and the clock report of its final stage read 42.5 ps of skew at FF. Its hold repair could not see how the copies moved the clock of the other two loads of the split net, whose registers launch into a packet buffer macro, until its routing was extracted: the final stage then read hold at FF of -1.5 ps on 13 endpoints at ``u_packet_buffer/u_lower_lane2/u_macro`` (from ``bank_complement`` registers through four hold buffers). So the round now runs twice, the second pass on the first pass's routed result with its own extraction; the clock edits find nothing more to do there.

DRT-1231. In the release run's repair round the router stopped on the scan enable pin of ``u_fragmenter/u_ploam_queue/g_stage[1].stage_next[308]``. Within 3 um of that register the round had added, resized or moved no cell: the release run's routed and repaired databases differ there only in filler cells, which the round takes out before routing. The pin's net, ``scan_enable_523``, was not among the round's nets. The route stage had joined the pin at its east end on M2, while the one access point stored for the pin in the routed database is on M1 at its west end. Why the router found no access point for that pin in the round is not settled. Detailed routing of the round now runs one attempt a session (flow/eco_route.tcl): an attempt that stops on DRT-1231 removes the wires of the stopped pin's net, writes its database and exits, and the next attempt starts from that database in a new session. On a copy of the release run's routed database and extraction, with the scripts of commit c727253 and 6 threads, the first attempt stopped on the same pin after 837 s and the second, in a new session, routed to 0 violations of the router's check in 2,294 s, where the release run's retry in the same session had left 77.

The working build ran the round on its routed layout in these steps: the first pass with the scripts of commit c727253 (``make final THREADS=7``, 7 threads), whose result stood as the first pass's database, then the second pass and the final stage with those of commit dea8be5 (5 threads; the same commands as ``make eco``, run by hand because the first pass already existed). The first pass repaired one slew, one setup endpoint and 70 hold endpoints (119 hold buffers), rerouted 272 nets and ended with 0 violations of the router's check, without DRT-1231. The second pass found no clock edit to make, repaired 65 hold endpoints (65 buffers), rerouted 130 nets and ended with 0 violations in 2,422 s.

.. list-table:: Working build, before and after the two-pass repair round (final stage, extracted, and the project's clock report)
   :header-rows: 1

   * - Item
     - One pass, commit 4a7a0aa (above)
     - First pass with driver copies
     - Both passes
   * - setup, worst at SS
     - +0.2 ps
     - +1.6 ps
     - +2.6 ps
   * - hold, worst at FF and SS
     - +2.9 ps, +22.9 ps
     - -1.5 ps (13 endpoints), +22.9 ps
     - +5.0 ps, +24.2 ps
   * - ``clk_main`` register skew at SS, FF
     - 74.0 ps, 54.4 ps
     - 62.5 ps, 42.5 ps
     - 62.5 ps, 42.5 ps
   * - ``clk_main`` insertion at SS, FF
     - 289.6 to 363.6 ps, 190.8 to 245.2 ps
     - 289.6 to 352.1 ps, 190.8 to 233.3 ps
     - 289.6 to 352.1 ps, 190.8 to 233.3 ps
   * - port registers from the mean, worst at SS, FF
     - 29.8 ps, 23.8 ps
     - 19.3 ps, 14.3 ps
     - 19.3 ps, 14.3 ps
   * - router's check after the round
     - 0
     - 0
     - 0
   * - cells
     - 94,830
     - 94,946
     - 95,011

Lines of the final stage after both passes::

    figures: final slow clk_main     setup wns 2.6 tns 0.0 (0) hold wns 25.4 tns 0.0 (0)
    figures: final fast clk_main     setup wns 334.0 tns 0.0 (0) hold wns 5.0 tns 0.0 (0)
    clock report: clk_main slow: 18228 registers, insertion 289.6 to 352.1 ps, mean 321.7 ps, skew 62.5 ps
    clock report: clk_main fast: 18228 registers, insertion 190.8 to 233.3 ps, mean 210.8 ps, skew 42.5 ps

Sign-off of the two-pass round's layout. ``make signoff THREADS=5`` in the working build, with the scripts of commit dea8be5, rebuilt the final stage and the views from that layout and gave **SIGNOFF PASS**: 29 checks passed, lock among them, and frozen, antenna, rebuilt, levels and faults had nothing to judge. Its figures: setup +2.6 ps at SS, +219.9 ps at TT and +286.9 ps at FF; hold +24.2 ps at SS, +12.7 ps at TT and +5.1 ps at FF; signal slew 298.9 ps at worst at SS against 320 ps; clock slew 52.2 ps at TT against 60 ps; port registers 18.1 ps from the mean at SS for ``clk_main`` (limit 48.2 ps) and 16.1 ps for ``clk_ds`` (limit 64.3 ps); static IR drop VDD 2.55% (17.9 mV at clkbuf_2_0__f_u_ingress_parser/u_descriptor/gated_clk, (52.97, 46.17) um) and VSS 1.86% (13 mV at the grant macro); 61.9 mW on the sustained workload; 0 violations of the router's check; 95,011 cells, 14,837 um2 of cells and 647,669 um of wire. The VDD peak left ``delaybuf_45_clk_main``, which now drives two loads. The project's own checks in the same run: the scan shift simulation passed on all nine chains (0 output and 0 flop misses), the clock report met every target (``clk_main`` skew 62.5 ps at SS and 42.5 ps at FF, worst port register 19.3 ps from the mean at SS), the floorplan check passed with no miss on the placed and on the final layout, the views check passed with no miss (the models within 4.02 ps at SS, 3.70 ps at TT and 2.98 ps at FF of the layout, tolerance 6 ps), the four-state simulation passed, and the listed fault's run failed as it should, so ``make signoff`` exited with status 2.

Lines of the run::

    PASS  drc          3 of 3 items passed, 809 s
    PASS  clocks       16 of 16 items passed, 1019 s
    PASS  ir           2 of 2 items passed, 1069 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redshank_utc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock report: every clock within its skew and insertion targets, every port register within 30.0 ps of the mean

The worst setup and hold path of each clock, as the final stage of that run reported them, are in runs/closure-two-pass-paths.txt (scripts/worst_paths.py).

What was not checked
--------------------

Why the router found no access point for the message queue's scan enable pin is not settled; the retry in a new session was tried on a copy of the release run's layout, and the working build's round did not meet DRT-1231 in either pass. The 20 ps threshold of the driver copies rests on one layout, where two loads exceeded it and the next stood at 17.3 ps. The second pass repairs what the first changed, but its own routing is not extracted before the final stage, which reads its result. The wire delays and register arrivals behind the cause were read by scripts that were not committed; the round itself prints each wire delay that it acts on.
