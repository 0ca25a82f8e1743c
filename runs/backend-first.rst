First pass through the back end
===============================

The netlist of 108,705 cells (commit 178414a, before the area reduction) was taken from placement to a routed database with the project's stages at commit 5f260cd, in build/trial_old: ``stitch``, ``cts``, ``global_route`` and ``route``, each run as ``BUILD=build/trial_old THREADS=8 openroad -exit flow/STAGE.tcl``. Its purpose was to find what the back end does to a design of this size before the netlist was frozen. Every figure here is at SS with 5% OCV for setup and at SS and FF for hold, and rests on the memories' typical view derated by 10%, so it is an estimate.

Scan chains
-----------

The stitching stage put 21,101 scan flops into eight ``clk_main`` chains of 2,608 flops and one ``clk_ds`` chain of 237. The burst enable flop stays out. The twenty synchronizer first stages each sit directly ahead of their second stage, so no chain ends on one. All 286 clock gate test pins were moved onto ``scan_en``, and the enable was rebuilt as a tree of 1,466 buffers, because repair at placement had left a chain of 1,140 buffers on it.

The scan shift simulation (tests/scan/run.sh) ran on a netlist written from the stitched database, with the chain list that the stage wrote. It shifted 2,672 cycles through all nine chains and checked every flop in each of the last 16 cycles::

    scan: 0 output misses, 0 flop misses, 0 cycles with phy_burst_en high
    SCAN PASS

Its Verilator build took 22 minutes of the 22-minute run.

Clock trees
-----------

The eleven macro clock pins were taken off the clock nets before the tree was built and hung afterwards on a leaf net of the register tree, chosen so that each macro is clocked about 30 ps ahead of the registers that launch its inputs. Two early port registers got a delay buffer of their own. Repair then inserted 6,317 hold buffers. The worst hold miss before repair (-62.0 ps at FF) was at a packet buffer macro input, since the macros need 50 ps of hold.

.. list-table:: Clock tree at SS (scripts/clock_report.tcl)
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion
     - Skew
     - Port registers off the mean
   * - clk_main
     - 20,875
     - 376.9 to 458.0 ps
     - 81.1 ps
     - 29.4 ps at worst
   * - clk_ds
     - 237
     - 208.4 to 239.1 ps
     - 30.7 ps
     - 15.6 ps at worst

Routing
-------

Global routing on M2 to M7, with the M7 bands as obstructions and a quarter of each layer held back, left no overflow. The busiest layer was M2 at 49% and M7 carried 1%. Repair at global route then brought setup from -34.6 ps to -3.8 ps and inserted another 1,000 hold buffers. That stage took 49 minutes, most of it in repair. Detailed routing converged from 35,329 violations after the first pass to none in about an hour on eight threads.

.. list-table:: Worst slack by stage
   :header-rows: 1

   * - Stage
     - Setup clk_main (SS)
     - Setup clk_ds (SS)
     - Hold (SS, FF)
     - Cells
     - Utilization
   * - placed
     - +38.1 ps
     - +510.9 ps
     - not timed
     - 109,898
     - 57%
   * - tree built, before repair
     - -136.2 ps
     - +485.3 ps
     - -61.4 ps, -62.0 ps
     - 111,393
     - 59.9%
   * - tree, after repair
     - +4.6 ps
     - +470.5 ps
     - +19.5 ps, +1.1 ps
     - 117,768
     - 61.1%
   * - global route, before repair
     - -34.6 ps
     - +472.9 ps
     - +11.3 ps, -5.1 ps
     - 117,768
     - 61.1%
   * - global route, after repair
     - -3.8 ps
     - +462.2 ps
     - +20.8 ps, -8.3 ps (clk_ds)
     - 122,109
     - 61.9%
   * - detailed route, extracted
     - +5.9 ps
     - +463.6 ps
     - +11.0 ps, -4.7 ps
     - 122,109
     - 61.9%

What followed
-------------

The pass showed that a netlist of this size routes cleanly on the planned floorplan and closes setup within a few picoseconds, and that hold buffers on the macro inputs are the largest cost of the back end. The bench fix to the burst report's release time and the area reduction (runs/synthesis-depth.rst) were merged next, and the flow was run again on that netlist, which is the one frozen (runs/rtl-freeze.rst).
