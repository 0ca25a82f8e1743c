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

What was not checked
--------------------

The DRT-1231 cause is not settled: the round on the rebuilt layout did not meet it, so its padding and rerouting were not tried against it. Setup after the repair round has 0.2 ps in hand, which leaves no room for a change in the round's routing.
