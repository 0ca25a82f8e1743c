Bench, mutants and coverage
===========================

The last bench run of the first record stopped in ``resets`` on a burst report. Once that run passed, mutants and coverage were judged for the first time, and the survivors led to a stricter bench, two new stimulus sections and one RTL fix. The figures below come from commit 0013312 with these commands::

    signoff run signoff/redshank_utc.toml --only lock,design,bench --out build/signoff/bench
    signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants

Resets run
----------

The run failed with::

    MISMATCH test=resets cycle 8354 line time none: status kind 2 expected 20134001 000008ac 000007ec(any) 000008ac 00000012 seen 20134001 00000474 000003b4 00000474 00000012

In the section where ``rst_ds_n`` falls in each ``clk_ds`` cycle of a record's transfer, whether a record survives depends on the crossing, so the model marks those bursts and their reports optional. It ranked the reports by their earliest posting cycle over all timing corners. The fast corner lost the burst at start 1020 and posted the report of the burst at 1140 early, so the expectation put 1140 ahead of 1020. The block sent both, in burst order, and the specification orders the records of a kind by their events. The model now ranks burst reports by the release of their bursts, and the specification says that reports follow their bursts.

The run then failed at its end on three equal error events (error 3 for Alloc-ID 77), the first and last optional and the middle one required. The block posted one, and the bench, which took each seen record as the first equal expected one, used up the optional record and missed the required one. The bench now follows every match that skips only optional records, and it fails when none is left or when each leaves a required record unseen. Every run then passed, and the row in the pending list was removed.

First mutant run
----------------

The first run caught 24 of 30 mutants over all modules (the bar is 26) and 20 of 20 in control logic. Coverage passed at 99.09% of lines and 97.87% of branches. Six mutants survived:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``ring_free_entries`` of queue 6, bit 1 stuck at 1
     - caught by ``errors`` after the ring windows section
   * - 2
     - the last stage of the fragmenter's opening queue never holds an entry
     - survives, see below
   * - 4
     - ``work_reads`` held at 0, so a report gives the release for a burst that reads
     - caught by ``errors`` after word 2 of each report was compared
   * - 6
     - the buffer's holding register loads on every write
     - survives, see below
   * - 8
     - bit 3 of the scheduler's event count sum stuck at 0
     - survives, see below
   * - 13
     - ``beat_remaining[0]`` stuck at 0 in ``beat_remaining >= 2``
     - survives, see below

No run filled a ring window, so the errors run now gives queues 4 to 7 ring windows of 1, 2, 4 and 3 descriptors, fills each and offers one packet more, which must be dropped with error event 2.

Word 2 of a burst report was never compared. A burst that reads nothing must give its release exactly, and the bench now checks that. A burst that reads the buffer must give a first read no earlier than its release, one beat later in 50G-PON mode because the read comes in a later cycle, and no later than its last beat. The specification now states that the read follows the release.

Report word 2
-------------

The stricter compare failed five runs in 50G-PON mode, for example::

    MISMATCH test=backtoback cycle 5071 line time none: status kind 2 expected 20134000 00000d86 00000cc6 00000d86 0000003c seen 20134000 00000d86 00000ccf 00000d86 0000003c

The fragmenter stamped each allocation with the line time at which it took the release, three cycles after the compare that made the head due. In 50G-PON mode every cycle is a beat, so a burst that read nothing reported S - 183 lanes where the specification gives its release at S - 192. In XGS-PON mode the three cycles fall inside one beat. The scheduler now keeps the compare's line time one cycle longer and hands it over with the release (commit f671e2b). This is the only RTL change, and no other output moves.

Coverage
--------

Three rules were never reached: a ring window above 256 descriptors, a write to ID, and an idle frame at its cap of 4,095 payload words. The config run now writes both registers, and ``g50_basic`` ends with a 5,000-word grant for an Alloc-ID that no queue serves. The specification now says that a write to ID changes nothing and replies with status 1. No exclusion is used. The 18 lines and 15 branch points that remain are listed in ``coverage/uncovered.txt``. Among them are a PLOAM message that is not ready in time, credits above 65,535 words while the status stream waits, and a staging discard in the same cycle as an overlap discard.

Survivors
---------

Four mutants survive, and none can be caught from the ports within what the specification fixes:

- Mutant 2 drops an entry only when the three stages ahead of it are full. An entry leaves when its burst's header enters the 64-word FIFO ahead of the gearbox, about 46 beats before that header goes out, and every later burst is released only 64 beats before its start and after the end of the one before. A trial (not kept as a run) sent a burst with a 255-word preamble and three 10-beat XGS-PON bursts right after it, on a copy of the RTL with the mutation made by hand. The first burst's entry left at line time 1263, and the third release came at 1293, so the queue never held four entries.
- Mutant 6 costs one cycle of ``buffer_write_ready`` after each write, which the ingress already spends, because it writes at most one descriptor every other cycle. Trials with 128 packets of 8, 16 and 24 bytes to the eight queues in turn, with releases from 220 to 400 cycles after the first beat, gave the same bursts with and without the mutation.
- Mutant 8 needs an event count sum of 8. The scheduler takes a record only while its occupancy and pending events are below 4, so the sum never exceeds 6.
- Mutant 13 is equivalent: a 4-bit value is at least 2 exactly when it is at least 2 with bit 0 cleared. The tool's proof did not finish in its time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (commit 454e392)
     - Last run (commit 0013312)
   * - bench runs passing
     - 10 of 10
     - 10 of 10
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.09% (2,407 of 2,429)
     - 99.26% (2,414 of 2,432)
   * - branches covered
     - 97.87% (918 of 938)
     - 98.40% (923 of 938)
   * - ``FIGURE throughput_mbps``
     - 49,767
     - 49,767

The last mutant run took 210 s and coverage 22 s with ``-j 4``. The ten bench runs take about 4.3 s of simulation together.

Figures per burst
-----------------

The bench prints, for every burst report, the first beat against the computed start and the read-to-output latency (line time of the first beat less word 2). In every report of the last run the first beat lies 0 beats from S, at the lane position of S in its beat.

.. list-table::
   :header-rows: 1

   * - Burst
     - Lane position of S
     - Read to output
     - Runs
   * - 50G-PON, reads the buffer
     - 0
     - 141 lanes (47 cycles)
     - config, errors, frames, g50_basic, workload, wrap
   * - 50G-PON, reads the buffer
     - 1 or 2
     - 138 lanes (46 cycles)
     - config, g50_basic, wrap
   * - 50G-PON, idle frames only (word 2 is the release)
     - 0
     - 192 lanes (64 cycles)
     - backtoback, errors, frames, g50_basic, wrap
   * - 50G-PON, idle frames only
     - 1
     - 189 lanes (63 cycles)
     - g50_basic
   * - XGS-PON, reads the buffer
     - 0
     - 183 lanes (305 cycles)
     - config, laser, resets, xgs_basic
   * - XGS-PON, reads the buffer
     - 1 or 2
     - 180 lanes (300 cycles)
     - xgs_basic
   * - XGS-PON, idle frames only
     - 0
     - 192 lanes (320 cycles)
     - backtoback, laser, resets, xgs_basic
   * - XGS-PON, idle frames only
     - 1
     - 189 lanes (315 cycles)
     - xgs_basic

Open
----

A trial (not kept as a run) offered 128 one-beat packets back to back to the eight queues in turn. A release 240 cycles after the first beat found all sixteen packets of queue 0 eligible, the last of them the 121st offered, and a release at 230 cycles did not. The specification says that the ingress takes one beat a cycle while the holding register is free, and the model, which lets a quarter of the ingress cycles stall and allows 24 cycles for each descriptor, has that descriptor by cycle 185. The figure fits the ingress parser, which writes at most one descriptor every other cycle. The specification gives no bound on the descriptor write, so no run holds the block to it yet. Gate-level simulation was not run.
