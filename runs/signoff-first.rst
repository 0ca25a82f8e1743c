First whole sign-off run
========================

The first pass through the back end (runs/backend-first.rst) was signed off with ``signoff run signoff/redshank_utc.toml -j 6`` in a checkout of commit 5f260cd whose build folder held that layout. It took 26 minutes. The verdict was SIGNOFF FAIL, with lock, design, size, placement, macros, grid, lvs, corners, sdc, constrained, exceptions, routing and goals passing. Each class of failure is below, with its cause and what followed. Checks that the netlist reader stopped (see the first section) were run again with ``--only equiv,rtl,structure,crossings,power,ir,parasitics,slack`` after the fix, on the same layout.

Netlist reader
--------------

The equivalence, structure, crossing, gate simulation, power and drop checks stopped at the final netlist::

    ERROR: Cannot add cell `\port_clock_delay12318' because a signal with the same name was already created

A delay buffer that the tree stage inserts at an early port register took the name of a net, and a Verilog module has one name space for both. The final stage now renames any cell that shares a net's name (one cell in this layout). On the renamed layout, structure, crossings, equiv, rtl and power passed, and the parasitics check found every net annotated.

Setup and hold
--------------

.. code-block:: text

    fail setup/func/SS: -0.019942 ns, sts_tready to u_status_tx/sts_tdata[13]$_SDFFE_PP0P_/D; 3 of 43197 endpoints miss
    fail hold/func/FF: -0.000423 ns, u_status_tx/g_queue_word[14].u_word/q[0]$_SDFF_PP0_/QN to .../g_queue_word[15].u_word/q[18]$_SDFF_PP0_/SI
    fail setup/shift/SS: -3.5255 ns, rst_main_n to u_reset_sync_main/capture_stage$_DFF_P_/D

The flow reported +5.9 ps on the same layout. Timing the path in the flow with sign-off's parasitics showed the difference: the port budgets count from the mean clock arrival, which the constraints take when they are read, and the flow read them before the extracted parasitics. Its reference register then sat at 375.6 ps against sign-off's 430.6 ps, so every input path looked 55 ps easier. ``sts_tready`` also reaches the 32 output data registers through logic and four hold buffers, because it has no input register of its own (an open item of the RTL).

The shift-mode failure came from the constraints. The reset pins carried the shift budget of 4.0 ns and also the functional bound of one ``clk_main`` period from the pin, which cannot both hold. The tester holds both resets high through shift, so the shift constraints now set them by case analysis, with that reason. The rerun passed setup in shift mode at every corner.

The repair round that now follows routing (flow/eco.tcl) reads the constraints after extraction, with the platform's via resistances, as sign-off does, and repairs setup and hold with a 5 ps margin.

Clock slew
----------

.. code-block:: text

    fail slew/func/TT: 73.903 ps (at most 60), u_packet_buffer/g_half[1].g_lane[2].u_bank_control/q[9]$_SDFF_PP0_/CLK; 28 of 21102 pins over

The leaf net of those registers also carried the clock pins of two buffer macros, hung there after the tree was built. Its pin load was 57 to 59 fF against 15 fF of wire. The repair round now puts a buffer of its own in front of each macro clock pin, beside the macro.

Signal slew
-----------

One scan input (``.../u_bank_control/q[7]$_SDFF_PP0_/SI``) had a slew of 336.6 ps against the limit of 320 ps. The repair round runs ``repair_design`` on the extracted layout.

DRC
---

.. code-block:: text

    fail rule/M6.W.3: 58 of 'M6 vertical width may not be an even integer multiple of its minimum width'
    note: the deck ran on 89 of the die's 442 windows

The clock trunks were routed with a non-default rule of double width on M6, and a 64 nm M6 wire is an even multiple of the 32 nm minimum. 538 trunk nets had M6 wires. The tree stage's rule keeps the doubled spacing only from now on, and the repair round moves any net whose rule doubles M6 onto a spacing-only rule and routes it again.

IR drop
-------

.. code-block:: text

    fail drop/VDD: 3.8567 % (at most 3), 27 mV at delaybuf_1_clk_ds (77.382, 158.49)
    fail drop/VSS: 3.1894 % (at most 3), 22.3 mV at u_grant_queue/u_grant_ram/u_macro (101.72, 144.84)

Power on the sustained workload was 66.3 mW. Both worst points lie near the north edge, which was 36 um beyond the last row of bumps on that die. The frozen die is 150.12 um tall, with the bump rows 25 um from each edge.

Function
--------

Coverage, mutants and the bench failed on the ``resets`` run of that commit's testbench, which was fixed next (runs/bench-mutants.rst). Gate simulation of the synthesized netlist failed from two of the random starts in every run, because the bench took a status word in cycle 0, before reset had acted; the bench was fixed next (runs/gate-simulation.rst).

Record
------

``record`` failed because runs/signoff.csv had no row yet. It is written with ``--record`` from a run of the frozen layout.
