Fresh-clone run of the two-pass repair round
============================================

Commit dea8be5 was cloned into an empty folder outside the working tree, set up so that the lock check could compare the limits file with its locked copy, which it did and passed. There was no build/ folder, so every stage ran from synthesis. ``make signoff THREADS=10`` then ran once under ``/usr/bin/time -v``. It started at 22:57 and ended after 232 minutes (3:52:10 wall clock, 18.0 GB peak resident memory). The commits after dea8be5 change documents and records, and the names of the repair round's routing logs (flow/backend.mk); no stage reads either.

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside the run gave **SIGNOFF PASS**: 29 checks passed, lock among them, and frozen, antenna, rebuilt, levels and faults had nothing to judge.

Lines of the run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 333 s
    PASS  electrical   13 of 13 items passed, 386 s
    PASS  slack        39 of 39 items passed, 396 s
    PASS  gatesim      22 of 22 items passed, 496 s
    PASS  drc          3 of 3 items passed, 644 s
    PASS  clocks       16 of 16 items passed, 760 s
    PASS  ir           2 of 2 items passed, 820 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redshank_utc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Repair round
------------

The first pass gave the same two tree loads a copy of their driver, with wire delays at FF of 22.4 and 23.8 ps. It moved the same 14 leaf buffers as the working build and rerouted 250 nets. Its first routing attempt stopped after 574 s on DRT-1231, at the same pin as in the release run (the scan enable pin of ``u_fragmenter/u_ploam_queue/g_stage[1].stage_next[308]``). The attempt removed the wires of ``scan_enable_523`` and exited, and the second attempt, in a new session, ended with 0 violations of the router's check after 1,560 s. After the first pass, extraction read setup +10.9 ps at SS and hold -1.4 ps at FF on 13 endpoints. The second pass made no clock edit, legalized 67 new or resized cells, rerouted 134 nets and ended with 0 violations in one attempt (1,656 s). The logs of the first pass's routing attempts were removed by the second pass, whose log names then matched theirs; the run's own output (make.log) keeps their lines. Later commits name the attempt logs apart.

Final stage, extracted::

    figures: final slow clk_main     setup wns 10.9 tns 0.0 (0) hold wns 25.7 tns 0.0 (0)
    figures: final fast clk_main     setup wns 333.2 tns 0.0 (0) hold wns 5.0 tns 0.0 (0)
    figures: final cells 95002 cell_area 14836.5 utilization 61.8%
    clock report: clk_main slow: 18228 registers, insertion 289.3 to 351.8 ps, mean 321.6 ps, skew 62.5 ps
    clock report: clk_main fast: 18228 registers, insertion 190.5 to 232.9 ps, mean 210.8 ps, skew 42.4 ps

The worst setup and hold path of each clock, as the final stage reported them, are in runs/closure-fresh-clone-paths.txt (scripts/worst_paths.py).

Stage times (s): stitch 101, clock trees 407, global route 2,439, detailed route 3,479, first pass 192 and 574 + 1,560 of routing, second pass 189 and 1,656 of routing, final 204.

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

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (``make scan_test``)
     - pass: 0 output and 0 flop misses through nine chains
   * - clock report (``make clock_report``)
     - pass: ``clk_main`` skew 62.5 ps at SS (target 77) and 42.4 ps at FF (target 50), insertion at most 351.8 ps at SS, worst port register 19.5 ps from the mean at SS
   * - floorplan check, placed and final layout
     - pass, 0 misses; SLVT share 13.9% placed and 16.1% final
   * - views check (``make check_views``)
     - pass; the models agree with the layout within 4.00 ps at SS, 3.70 ps at TT and 2.97 ps at FF (tolerance 6 ps)
   * - four-state simulation (tests/xcheck/run.sh)
     - pass
   * - listed design fault (``make known_faults``)
     - fails, as listed: the 44-byte packet run overruns its grant

``make signoff`` exited with status 2, because the listed fault's run fails as it should; every other own check passed.

What was not checked
--------------------

Why the router finds no access point for that scan enable pin is not settled; the run met DRT-1231 there again and routed past it in a new session. The second pass's own routing was not extracted before the final stage. The views of this run were checked by the views check but not written into doc/integration.rst, whose figures are the release run's.
