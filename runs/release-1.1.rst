Release 1.1: one ``make signoff`` from a fresh clone
====================================================

Commit 54ba4f2 was cloned into an empty folder outside the working tree, set up so that the lock check could compare the limits file with its locked copy, which it did and passed. There was no build/ folder, so every stage ran from synthesis. ``make signoff THREADS=12`` then ran once under ``/usr/bin/time -v``. It started at 03:33 and ended after 191 minutes (3:10:44 wall clock, 18.1 GB peak resident memory). Tag ``v1.1`` marks that commit.

Against release 1.0 (runs/release-1.0.rst), the commit carries the two-pass repair round with its driver copies and routing attempts (runs/closure.rst), the descriptor write of a quiet ingress frozen into the specification with the runs that catch mutant 5, and the main reset with a packet part-way into the ingress in the ``resets`` run (runs/bench-mutants.rst). The RTL is the frozen RTL of commit dc742c7, as in release 1.0.

The commits after 54ba4f2 change the testbench, the reference model and the ``resets`` vectors (a status record cut by a main reset, and the model's reset offsets, runs/bench-mutants.rst), and documents and records. No stage of the flow reads them, but sign-off's bench, mutant, coverage and gate simulation checks do; those checks were run again on them apart (runs/bench-mutants.rst).

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside the run gave **SIGNOFF PASS**: 29 checks passed, lock among them, and frozen, antenna, rebuilt, levels and faults had nothing to judge.

Lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 190 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  slack        39 of 39 items passed, 370 s
    PASS  gatesim      22 of 22 items passed, 557 s
    PASS  drc          3 of 3 items passed, 603 s
    PASS  clocks       16 of 16 items passed, 723 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redshank_utc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check caught 28 of 30 drawn mutants and 20 of 20 in control logic. The two survivors, mutants 7 and 12, are proved to change no output by tests/mutants/prove.py.

The same layout as the closure run
----------------------------------

The layout repeats the closure run of commit dea8be5 (runs/closure-fresh-clone.rst), which ran with 10 threads: the final DEF is byte-identical, and so are the netlist and LEF views and every ``figures:``, ``clock report:``, ``eco:`` and floorplan check line of the two runs' output. Of the sign-off report's texts, only two differ: the share of a run in which ``rst_main_n`` is low, at most 2.21% against 2.9%, and the mutant count, 28 of 30 against 27. The worst paths (runs/release-1.1-paths.txt, scripts/worst_paths.py) are those of the closure run.

The repair round repeated the closure run's: the first pass gave the same two clock tree loads a copy of their driver (wires of 22.4 and 23.8 ps at FF), and its first routing attempt stopped on DRT-1231 at the same pin (the scan enable pin of ``u_fragmenter/u_ploam_queue/g_stage[1].stage_next[308]``) after 417 s. The second attempt, in a new session, ended with 0 violations of the router's check after 1,285 s. The second pass made no clock edit, legalized 67 new or resized cells, rerouted 134 nets and ended with 0 violations in one attempt (1,171 s).

Final stage, extracted::

    figures: final slow clk_main     setup wns 10.9 tns 0.0 (0) hold wns 25.7 tns 0.0 (0)
    figures: final fast clk_main     setup wns 333.2 tns 0.0 (0) hold wns 5.0 tns 0.0 (0)
    figures: final cells 95002 cell_area 14836.5 utilization 61.8%
    clock report: clk_main slow: 18228 registers, insertion 289.3 to 351.8 ps, mean 321.6 ps, skew 62.5 ps
    clock report: clk_main fast: 18228 registers, insertion 190.5 to 232.9 ps, mean 210.8 ps, skew 42.4 ps

Stage times (s): stitch 90, clock trees 410, global route 2,179, detailed route 2,425, first pass 180 and 417 + 1,285 of routing, second pass 169 and 1,171 of routing, final 206, views 64 and 91, 85 and 86 for the SS, TT and FF models.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS, TT, FF
     - +10.9 ps (u_ingress_parser/skid_count[0] to the enable of u_ingress_parser/u_command/u_clock_gate), +219.3 ps, +286.5 ps
   * - hold at SS, TT, FF
     - +24.1 ps, +12.8 ps, +5.0 ps (u_alloc_scheduler/stage3_alloc_id[5] to event_ids[0][5])
   * - signal slew, worst
     - 298.1 ps at SS against 320 ps, no pin over
   * - clock slew at TT
     - 52.9 ps against 60 ps
   * - port registers from the mean clock arrival at SS
     - 18.3 ps (``clk_main``, limit 48.2 ps), 16.1 ps (``clk_ds``, limit 64.3 ps)
   * - static IR drop
     - VDD 2.55% (17.9 mV at clkbuf_2_0__f_u_ingress_parser/u_descriptor/gated_clk, (52.97, 46.17) um), VSS 1.86% (13 mV at the grant macro, (101.72, 134.04) um)
   * - power on the sustained workload at TT
     - 61.9 mW
   * - DRC
     - no marker beyond the rules that stock blocks break, on 77 of the die's 384 windows; 0 violations of the router's check after the repair round
   * - cells, cell area, wire length
     - 95,002 cells, 14,836 um2, 647,490 um
   * - bench figures
     - ``throughput_mbps`` 49,767, ``small_packet_fill_percent`` 100

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (``make scan_test``)
     - pass: 2,343 cycles through nine chains, 0 output and 0 flop misses, ``phy_burst_en`` never high
   * - clock report (``make clock_report``)
     - pass: ``clk_main`` skew 62.5 ps at SS (target 77) and 42.4 ps at FF (target 50), insertion at most 351.8 ps at SS, worst port register 19.5 ps from the mean at SS
   * - floorplan check, placed and final layout
     - pass, 0 misses; density placed 49.2% (west band), 46.8% and 49.0% (channels), 49.4% (east); final 54.7%, 56.6% and 58.5%, 55.6%; SLVT share 13.9% placed and 16.1% final; four M7 bands, 33.34% of the die width, no block shape inside
   * - views check (``make check_views``)
     - pass in 171 s; the models agree with the layout within 4.00 ps at SS, 3.70 ps at TT and 2.97 ps at FF (tolerance 6 ps); setup margins 31.70, 24.15 and 20.18 ps and hold margins 56.47, 42.18 and 34.07 ps against 40/30/25 and 65/50/40 ps
   * - four-state simulation (tests/xcheck/run.sh)
     - pass
   * - listed design fault (``make known_faults``)
     - fails, as listed: the 44-byte packet run overruns its grant, 1,652 beats against 1,604

``make signoff`` exited with status 2, because the listed fault's run fails as it should; every other own check passed. The layout picture in the README is of this run's final layout (``make picture``).

What was not checked
--------------------

Why the router finds no access point for that scan enable pin is not settled; the run met DRT-1231 there again and routed past it in a new session. The second pass's own routing was not extracted before the final stage. The clock wire report (``make clock_wires``) is not part of ``make signoff``. Run afterwards in the same clone with 4 threads, it found 2,335 tree loads on 576 buffer-driven tree nets and none with more than 20 ps of wire at FF; the largest is 18.0 ps, from ``clkbuf_5_21_0_clk_main_regs`` to two of its 15 leaf buffers, 44 and 51 um away. On the working build's final layout, with other routing, the largest is 17.3 ps. The repair round's 20 ps rule therefore has about 2 ps of margin on this layout.
