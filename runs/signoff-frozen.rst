Whole sign-off run of the frozen netlist
=======================================

The frozen RTL (runs/rtl-freeze.rst) went through the whole flow in build/redshank_utc, with the stage scripts of commit 2596ab7 up to detailed routing. The final database was written from the routed one (``FINAL_SOURCE=routed``, flow/final.tcl), because the repair round of that commit failed in a trial (see below). ``signoff run signoff/redshank_utc.toml -j 8 --record`` then ran every check in 23 minutes and wrote runs/signoff.csv. The verdict was SIGNOFF FAIL: 23 checks passed, and ir, drc, slack, clocks and electrical failed. Every failing item is in signoff/pending.

.. list-table:: Stages of the frozen netlist (flow figures, SS setup and SS and FF hold)
   :header-rows: 1

   * - Stage
     - Setup clk_main
     - Setup clk_ds
     - Hold (SS, FF)
     - Cells
     - Utilization
     - Time
   * - placed
     - +16.1 ps
     - +486.2 ps
     - not timed
     - 82,194
     - 57%
     - 17 min to here
   * - tree, after repair
     - +5.3 ps
     - +437.9 ps
     - +14.2 ps, +2.2 ps
     - 95,643
     - 62.3%
     - 7 min
   * - global route, after repair
     - +5.9 ps
     - +423.0 ps
     - +22.5 ps, +2.3 ps
     - 97,490
     - 62.8%
     - 35 min
   * - detailed route, extracted
     - +14.0 ps
     - +423.8 ps
     - +14.2 ps, -4.7 ps
     - 97,490
     - 62.8%
     - 61 min, 32,568 violations after the first pass, none at the end

Global routing left no overflow, with M2 the busiest layer. Scan stitching built eight ``clk_main`` chains of 2,278 or 2,279 flops and one ``clk_ds`` chain of 237, and the clock trees gave 90 ps of skew over 18,238 ``clk_main`` registers at SS (scripts/clock_report.tcl), Sign-off's check of the port registers against the mean clock arrival passed at every corner, but the project's own clock report on the final layout (flow/final.tcl, the flow's extraction) found one of 216 ``clk_main`` port registers 31.2 ps from the mean at SS, against the plan's 30 ps.

Passed
------

lock, design, bench, coverage, mutants, gatesim (all ten runs on the synthesized and the final netlist, from three random starts and all ones), size, equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs, power (61.5 mW on the sustained workload), corners, parasitics, sdc, constrained, exceptions and goals (49,767 Mb/s). Setup passes in both modes at SS, TT and FF, worst +14.0 ps.

Failed
------

.. code-block:: text

    fail hold/func/FF: -0.00465 ns, u_fragmenter/u_opening_queue/g_stage[0].stage_next[59]$_DFF_P_/QN to
         u_fragmenter/u_opening_queue/g_stage[0].stage_value[59]$_DFF_P_/D; 29 of 37916 endpoints miss
    fail slew/func/TT: 76.923 ps (at most 60), u_grant_queue/port_data[30]$_SDFF_PP0_/CLK; 39 of 18465 pins over
    fail slew/func/SS: 25 pins over; worst u_descriptor_ring/_07361_/A1 0.5798 ns (at most 0.32)
    fail rule/M6.W.3: 39 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    fail drop/VDD: 3.7571 % (at most 3), 26.3 mV at delaybuf_56_clk_main (57.51, 46.17)

The hold misses are between registers of the fragmenter's opening queue whose clocks come through different clock gates, and appeared only after detailed routing, so the hold repair at global route did not see them. The clock slew misses sit on leaf nets that also drive a macro clock pin, which the tree stage hangs on a register leaf up to 53 um away (the grant queue's write clock here). The signal slew misses are nets in the descriptor ring and ingress parser whose extracted wires are longer than placement estimated. The M6.W.3 markers are on the clock trunks, whose rule doubled the M6 width, as in the first run (runs/signoff-first.rst). The VDD drop peaks among the ``clk_main`` delay buffers, midway between two columns of VDD bumps; the bump map taken for the chip gives VDD five columns on this die and VSS six, and VSS stays within 3%.

The repair round
----------------

flow/eco.tcl answers the first four classes on the routed database: a buffer at each macro clock pin, a spacing-only rule for trunks with M6 wires, ``repair_design``, and setup and hold repair with a 5 ps margin, then detailed routing of the changed nets. Its first version extracted the parasitics in the same session, and in a trial on the first pass's layout the detailed router then met 1.49 million violations at 30% of its first pass and 2.4 million at 60%, using 26 GB, and was stopped. The same router without the extraction, on a one-buffer change, had one violation at 40% of that pass. The extraction now runs in a session of its own (flow/extract.tcl).

With that change the round ran on the frozen layout (``make final THREADS=8``, commit 99ef935's scripts less the retry below). It buffered the 11 macro clock pins, moved 557 trunk nets to the spacing-only rule, inserted 5 buffers for slew and 434 hold buffers, found no setup violation, and sent 1,451 nets back to the router. Detailed routing went from 1,990 violations after its first pass to 147 after the second, and then stopped::

    [ERROR DRT-1231] Pin u_fragmenter/u_ploam_queue/g_stage\[3\].stage_next\[168\]$_DFF_P_/D does not have access point

That pin's net was not among those sent back. The round now removes the wires of a net whose pin stops the router and routes again, up to five times. That retry has not been run, so the round's database, and sign-off of it, are the next run. The tree stage also doubles only the spacing from now on, which a rebuild has not run yet either.
