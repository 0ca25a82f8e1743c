Release 1.0: one ``make signoff`` from a fresh clone
====================================================

Commit 9d94ba9 was cloned into an empty folder outside the working tree (no build/ folder, so every stage ran from synthesis), and ``make signoff THREADS=8`` ran once under ``/usr/bin/time -v``. It started at 16:58 and ended after 217 minutes (3:37:13 wall clock, 20.1 GB peak resident memory). Tag ``v1.0`` marks that commit. The commits after it change documents and records, add a project row to signoff/pending that sign-off does not read, and add a picture target (``make picture``, scripts/placement_picture.py) and two scripts (scripts/model_summary.py, scripts/worst_paths.py), none of which a stage of the flow reads.

Verdict
-------

``signoff run signoff/redshank_utc.toml`` inside the run gave **SIGNOFF PASS**: 28 checks passed, and lock, frozen, antenna, rebuilt, levels and faults had nothing to judge. The lock check found no locked copy of the limits to compare with in that run and judged nothing; it compared the limits and passed in the whole sign-off run of the same scripts in the working tree (runs/closure.rst). ``make signoff`` itself exited with status 2, because two of the project's own checks fail as listed below.

Lines of the run::

    PASS  lvs          7 of 7 items passed, 440 s
    PASS  electrical   13 of 13 items passed, 521 s
    PASS  slack        39 of 39 items passed, 531 s
    PASS  gatesim      22 of 22 items passed, 632 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  clocks       16 of 16 items passed, 1003 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  routing      6 of 6 items passed, 1170 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS redshank_utc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS, TT, FF
     - +9.1 ps (u_ingress_parser/skid_count[0] to the enable of u_ingress_parser/u_command/u_clock_gate), +247.4 ps, +332.7 ps
   * - hold at SS, TT, FF
     - +23.6 ps, +10.4 ps, +3.1 ps (u_alloc_scheduler/stage3_alloc_id[5] to event_ids[1][5])
   * - signal slew, worst
     - 298.1 ps at SS against 320 ps, no pin over at any corner
   * - clock slew at TT
     - 52.9 ps against 60 ps
   * - port registers from the mean clock arrival at SS
     - 27.9 ps (``clk_main``, limit 48.2 ps), 15.7 ps (``clk_ds``, limit 64.3 ps)
   * - static IR drop
     - VDD 2.76% (19.3 mV at delaybuf_45_clk_main, (62.96, 46.17) um), VSS 1.86% (13 mV at the grant macro, (101.72, 134.04) um)
   * - power on the sustained workload at TT
     - 61.9 mW
   * - DRC
     - no marker beyond the rules that stock blocks break, on 77 of the die's 384 windows
   * - cells, cell area, wire length
     - 94,830 cells, 14,823 um2, 646,590 um
   * - record
     - every figure within 2% of runs/signoff.csv

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation (``make scan_test``)
     - pass: 2,343 cycles through nine chains, 0 output and 0 flop misses
   * - clock report (``make clock_report``)
     - **miss**: ``clk_main`` skew 54.1 ps at FF against the plan's 50 ps; 73.6 ps at SS against 77; every insertion and port register target met (worst port register 29.8 ps from the mean at SS)
   * - floorplan check, placed and final layout
     - pass, 0 misses; SLVT share 13.9% placed and 16.1% final; whole-core density 49.1% placed and 55.7% final
   * - views check (``make check_views``)
     - pass, 0 misses; the models agree with the layout within 4.00 ps at SS, 3.70 ps at TT and 2.97 ps at FF (tolerance 6 ps)
   * - four-state simulation (tests/xcheck/run.sh)
     - pass
   * - listed design fault (``make known_faults``)
     - fails, as listed: the 44-byte packet run overruns its grant

Stage times (s): stitch 129, clock trees 463, global route 2,630, detailed route 3,570, extraction 45, repair round 2,484, final 215, views 71 and 98 to 111 for each corner's model. Synthesis to placement took about 18 minutes, and the sign-off run 20.

The worst setup and hold path of each clock, as the final stage reported them, are in runs/release-1.0-paths.txt.

Against the working build
-------------------------

Synthesis, placement, the clock trees and global routing gave the same figures as the working build of the same scripts (runs/closure.rst); the placed database was identical byte for byte. Detailed routing did not repeat: setup after routing was +9.0 ps here and +3.1 ps there. In the repair round that followed, the router stopped on a pin without an access point (DRT-1231), u_fragmenter/u_ploam_queue/g_stage[1].stage_next[308] SE, a pin of the fragmenter's message queue as in the trial on the frozen layout. The round removed that net's wires and routed again, and the second run ended with **77 violations of the router's own check** (38 shorts, 19 metal spacing, 18 end-of-line keep-out, 2 cut spacing, on M2 to M6), on nets of the moved clock leaf buffers and their neighbours (build/redshank_utc/reports/eco_drc.rpt). Sign-off's DRC on its 77 windows and its LVS passed, but that does not show those 77 to be absent: whether the windows covered them was not settled.

A second run of the round on a copy of this routed database, with 6 threads and every net of the round stripped again before the retry, stopped on the same pin, and its retry began with the same 77 violations before routing anything. So the detailed router keeps the stopped run's state within the session, and stripping wires in the database does not clear it. A retry in a fresh session, with the round's guides rebuilt, is the next step; that run was stopped and the change was not committed.

What was not checked
--------------------

The 77 router violations were not checked by any other means. The run's verdict rests on a layout that its own router does not call clean, so this release is listed as not closed (README, Open items; signoff/pending).
