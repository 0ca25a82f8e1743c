Gate simulation from random starts
==================================

The sign-off command runs every testbench run on the synthesized netlist and on the final one, from three random starts and from all ones. Memories and the testbench's variables without an initial value are filled as well. The netlist of the merged RTL (commit dc742c7) was synthesized and simulated with::

    make BUILD=build/gs synth
    signoff run signoff/redshank_utc.toml -D build=build/gs --only gatesim -j 3 --out build/signoff/gatesim

Synthesis took 2 min 27 s on three cores and gave 82,801 cells, 18,465 flip-flops and 11,836 um2, with 18.7% SLVT cells. The half on the final netlist cannot run without a layout, and it stops on ``files.odb: there is no file build/gs/final.odb`` in every run below.

Cause
-----

With the testbench of commit dc742c7 every run failed from the first two random starts and passed from the third and from all ones. The second start failed in cycle 0, and the first glued two words to the first real record::

    MISMATCH test=resets cycle 0 line time none: status record of unknown kind 15: f4de6ed9
    MISMATCH test=resets cycle 1629 line time none: status record of unknown kind 5: 5ed23465 2207e909 20134001 00000378 000002b8 00000378 00000018

The testbench took a status word whenever ``sts_tvalid`` and ``sts_tready`` were high, from cycle 0 on. Both resets are low from time 0, and the status output register keeps its power-up value until the third rising edge that samples ``rst_main_n`` low (interface specification, Resets), which begins cycle 2. A random start left a valid word there for one or two cycles, and the testbench took it as part of a record. Four of its reset counters also had no initial value, so the random fill set them too.

Fix
---

The testbench now judges no output and takes no transfer on either clock before cycle 2, and its reset counters start at zero (commit 5375e23). From cycle 2 on every check is as before. The assertions of the main reset already began at cycle 2, and the PHY outputs were already left open until the synchronized reset had acted.

Result
------

On commit 8100573, which also carries the new stimulus of the errors and backtoback runs, every run passes from every start on the synthesized netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench of commit dc742c7
     - Commit 8100573
   * - xgs_basic, g50_basic, workload, errors, wrap, config, frames, backtoback, laser
     - fail from seeds 1 and 2, pass from seed 3 and all ones
     - pass from seeds 1, 2, 3 and all ones
   * - resets
     - fail from seeds 1 and 2, pass from seed 3 and all ones
     - pass from seeds 1, 2, 3 and all ones
   * - final netlist
     - not run, no layout
     - not run, no layout

The gate simulation took 124 s before the fix and 117 s after it. No run pointed at the RTL, and no output or control register was unknown or wrong after the reset from any start. The earlier netlists of commits 178414a and 73706cb also failed ``resets`` from all ones (run record First synthesis and the lookahead depth). Those netlists were not simulated again, and on this netlist ``resets`` passes from all ones with the testbench before and after the fix. The final netlist is still to be simulated once a layout exists.
