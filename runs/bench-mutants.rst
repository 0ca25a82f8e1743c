Bench, mutants and coverage
===========================

The last bench run of the first record stopped in ``resets`` on a burst report. Once that run passed, mutants and coverage were judged for the first time, and the survivors led to a stricter bench, two new stimulus sections and one RTL fix. The first figures below come from commit 0013312 with these commands::

    signoff run signoff/redshank_utc.toml --only lock,design,bench --out build/signoff/bench
    signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants

After the area reduction was merged, the same runs were repeated with ``-j 3`` (section Merged RTL).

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

Merged RTL
----------

The area reduction took the reset off most data registers, stored some registers as their complement and cut the gearbox FIFO to 32 words. On the merged RTL (commit dc742c7) every bench run passed, and the mutant run gave::

    FAIL  mutants      1 of 2 items passed, 289 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Control logic stayed at 20 of 20. Five mutants survived. Four are the earlier mutants 2, 6, 8 and 13 under new numbers, and one is new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 1
     - ``!stage_leave[3]`` stuck at 0 in the fragmenter's opening queue, so its last stage never holds an entry (the earlier mutant 2)
     - caught by ``backtoback``
   * - 5
     - the buffer's holding register loads on every write (the earlier mutant 6)
     - survives
   * - 7
     - bit 3 of the scheduler's event count sum stuck at 0 (the earlier mutant 8)
     - survives
   * - 12
     - ``beat_remaining[0]`` stuck at 0 in ``beat_remaining >= 2`` (the earlier mutant 13)
     - survives, equivalent
   * - 13
     - the clock gate enable of queue 5's ring head and read offset inverted
     - caught by ``errors``

Mutant 13 is new, because the ring state of each queue now sits in its own gated register. No run sent a packet from queues 4 to 7, so their ring heads were never read back. The errors run now gives each of these queues an allocation after the ring window section, and the ten packets that filled the windows are sent. With the mutant the queue 5 burst carries the wrong words::

    MISMATCH test=errors cycle 4415 line time 12483: phy_data expected 2215eba2f8fb seen 2215ffffffff

Mutant 1 became reachable with the smaller FIFO. The opening queue keeps an allocation until its burst header enters the FIFO ahead of the gearbox, and that FIFO is full of preamble words once the burst has begun. At 32 words the FIFO holds about 21 beats of preamble ahead of the header, against about 43 beats at 64 words, so the header is taken that much later. The backtoback run now sends, in XGS-PON mode, a burst with a 255-word preamble and an 11-word grant at line time 2328, and then three 11-word bursts at 2865, 2895 and 2925, each in the beat after the previous one ends. All four are released before the first header is taken, so the fourth waits in the last stage. With the mutant it is lost::

    MISMATCH test=backtoback cycle 4905 line time 2925: phy_data expected aaaaaaaab4c3 seen 000000000000

Both mutants were first tried with the mutant build of the signoff run and the new vectors (``+test=errors +signoff_mutant=13`` and ``+test=backtoback +signoff_mutant=1``), which also passed both runs with no mutant on. The backtoback run is 1,500 cycles longer for the new section, and the ten runs take 3.7 s of simulation together.

The three survivors are left with their reasons:

- Mutant 5 keeps the holding register full for one cycle after every buffer write and writes the same word again. The RTL shows two effects at the ports. The ingress stalls for a cycle when a one-word packet follows a write directly, and each descriptor is written one cycle later. The specification bounds neither the descriptor write nor, in practice, the rate of one-beat packets (see Open), so no check from the ports can hold the block to the cycle.
- Mutant 7 needs an event count sum of 8. The scheduler takes a record only while its occupancy and pending events are below 4, so the sum never exceeds 6.
- Mutant 12 is equivalent, since a 4-bit value is at least 2 exactly when it is at least 2 with bit 0 cleared.

The run on commit 8100573, which adds the two stimulus sections, caught 27 of 30 and 20 of 20 in control logic, with coverage at 99.21% of lines and 98.52% of branches::

    PASS  coverage     3 of 3 items passed, 44 s
    PASS  mutants      2 of 2 items passed, 228 s

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (commit 454e392)
     - Commit 0013312
     - Merged RTL (commit dc742c7)
     - Last run (commit 8100573)
   * - bench runs passing
     - 10 of 10
     - 10 of 10
     - 10 of 10
     - 10 of 10
   * - mutants caught, all modules
     - 24 of 30
     - 26 of 30
     - 25 of 30
     - 27 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.09% (2,407 of 2,429)
     - 99.26% (2,414 of 2,432)
     - 99.21% (2,259 of 2,277)
     - 99.21% (2,259 of 2,277)
   * - branches covered
     - 97.87% (918 of 938)
     - 98.40% (923 of 938)
     - 98.41% (864 of 878)
     - 98.52% (865 of 878)
   * - ``FIGURE throughput_mbps``
     - 49,767
     - 49,767
     - 49,767
     - 49,767

The run of commit 0013312 took 210 s for mutants and 22 s for coverage with ``-j 4``, and the last run 228 s and 44 s with ``-j 3``. The coverage of commit dc742c7 comes from a separate ``--only coverage`` run on that commit, since its mutant run printed the verdict without the figures. The ten bench runs take 3.7 s of simulation together on commit 8100573.

Figures per burst
-----------------

The bench prints, for every burst report, the first beat against the computed start and the read-to-output latency (line time of the first beat less word 2). In every report of the runs on commits 0013312 and 8100573 the first beat lies 0 beats from S, at the lane position of S in its beat.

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

A trial (not kept as a run) offered 128 one-beat packets back to back to the eight queues in turn. A release 240 cycles after the first beat found all sixteen packets of queue 0 eligible, the last of them the 121st offered, and a release at 230 cycles did not. The specification says that the ingress takes one beat a cycle while the holding register is free, and the model, which lets a quarter of the ingress cycles stall and allows 24 cycles for each descriptor, has that descriptor by cycle 185. The figure fits the ingress parser, which writes at most one descriptor every other cycle. The specification gives no bound on the descriptor write, so no run holds the block to it yet. Gate-level simulation is recorded on its own (Gate simulation from random starts).
