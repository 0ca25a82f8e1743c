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

Frozen figures as a check
-------------------------

The bench printed each burst's read-to-output latency and first beat but judged only a range. From commit 902428a it fails a run on any burst whose first beat is not the beat that holds its computed start, whose report gives a first beat other than that beat at the start's lane position, or whose latency differs from the frozen figure for its mode, lane position and kind (plan, section Frozen architecture figures). The mode is the line's at the burst's first beat, and whether the burst reads the buffer comes from the model's expected report. Lane position 2 of a burst of idle frames only had not been seen in any run, so the ``small_packets`` run now sends one in each mode, and both give 189 lanes as the release rule predicts.

To see the check fail, a scratch copy of the RTL under build/packer_stage gets one more register stage on the packer's read request (``buffer_read_valid``, the address, ``read_started`` and the pop) and ``READ_STAGES`` of 5. The bench was built on it with the signoff command line (``verilator --binary ... build/packer_stage/rtl/*.sv tb/redshank_utc_tb.sv``) and run with ``+test=NAME``. With the bench of commit 371f505 all ten runs pass on that copy. With the new bench, every run that reads the buffer in 50G-PON mode fails, for example::

    MISMATCH test=g50_basic cycle 2211 line time none: burst report alloc 1024: read to output 138 lanes, frozen figure 141 (50G-PON, reads the buffer, lane position 0)
    MISMATCH test=g50_basic cycle 2610 line time none: burst report alloc 1027: read to output 135 lanes, frozen figure 138 (50G-PON, reads the buffer, lane position 1)
    MISMATCH test=workload cycle 4027 line time none: burst report alloc 1024: read to output 138 lanes, frozen figure 141 (50G-PON, reads the buffer, lane position 0)

g50_basic, workload, errors, wrap, config and frames fail. In XGS-PON mode the extra cycle stays inside the five-cycle beat of the read, so xgs_basic, resets and laser pass, as does backtoback, whose 50G-PON bursts carry idle frames only. The first-beat check was seen to fail on a copy of the g50_basic vectors with the computed start of burst 0 moved by one beat::

    MISMATCH test=g50_basic cycle 1710 line time 4800: burst 0 first beat is not the beat of the computed start 4803 (start - first beat = 3 lanes)

The check lives in the bench, which the sign-off ``gatesim`` check runs on ``files.synth`` and on the final netlist (``signoff help function``). No gate simulation was run for this record.

A burst whose report is dropped, because the status stream is stalled, or that a reset cuts short has its first beat checked but no latency: 6 of 8 bursts in ``config`` and 25 of 26 in ``resets`` are held to the figure, and every burst of the other runs.

Survivors answered
------------------

tests/mutants/prove.py (``make mutant_proofs``) makes each mutation on a scratch copy under build/mutants and runs the proof. It fails on any proof that is not decided, on a time-out (600 s by default), on a missing tool and on a mutated line that it cannot find.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Method
   * - 12, ``beat_remaining[0]`` stuck at 0 in ``beat_remaining >= 2``
     - equivalent: 5,160 of 5,160 equivalence points proved in 4 s
     - yosys ``equiv_make``, ``equiv_simple``, ``equiv_induct`` of ``read_packer`` against its mutated copy, with the clock gate cells as logic so that gated clocks compare as signals
   * - 7, bit 3 of the scheduler's event count sum stuck at 0
     - equivalent: the sum ``event_count + stage_discard + overlap_discard`` stays below 8 in every state reached after a reset, proved by abc pdr in 75 s
     - sby on ``alloc_scheduler`` alone with a bound checker (tests/mutants/scheduler_event_check.sv); flip-flops behind clock gates and those wider than four bits are cut to free values, which only adds behaviour. Since the bit is always 0 in the design, forcing it to 0 changes nothing
   * - 5, the buffer's holding register loads on every write
     - survives
     - see below

Each proof was seen to fail once on a bad input. With ``beat_remaining[1]`` cleared instead (``--mutated``), the equivalence leaves ``beat_two`` unproven. On a scratch RTL copy whose scheduler takes records while ``occupancy + events`` is below 9 instead of 4 (``--rtl build/mutants_bad/rtl``), pdr finds a counterexample at step 13. With ``--timeout 20`` the scheduler proof is reported undecided and fails.

Mutant 5 is not equivalent. A probe of the ports and of the descriptor write on the RTL and on a mutated copy, with one-beat packets and 40-byte packets to one queue, gave the same ``ing_tready`` in every cycle and every descriptor one cycle later with the mutation. The specification leaves the descriptor write open (the model allows 2 to 24 cycles), so no run can hold the block to that cycle. A run that could catch it needs the specification to fix the descriptor write after the last beat, and the model to use that figure.

Mutant 5 answered
-----------------

A probe on the RTL and on a mutated copy (build/probe, not kept) located the difference at the ports. Each probe offered one 8-byte packet to each of six queues, each alone, to an ingress that had taken no beat for hundreds of cycles, with a release of an allocation of that queue 0 to 12 cycles after the packet, and no other burst in progress. The bench was built on each copy of the RTL with the sign-off command line and run with ``+mismatch_limit=100000``. In both modes the RTL sends a packet taken in the cycle before the release in that burst and holds one taken in the release cycle for a later burst. With the mutation the packet must be taken two cycles before the release:

.. list-table::
   :header-rows: 1

   * - Packet taken, cycles before the release
     - RTL, 50G-PON
     - Mutant 5, 50G-PON
     - RTL, XGS-PON
     - Mutant 5, XGS-PON
   * - 12 to 2
     - in the burst
     - in the burst
     - in the burst (5 to 2 tried)
     - in the burst (5 to 2 tried)
   * - 1
     - in the burst
     - not in the burst
     - in the burst
     - not in the burst
   * - 0 to -5
     - not in the burst
     - not in the burst
     - not in the burst (0 tried)
     - not in the burst (0 tried)

The figure was frozen from the RTL into the specification (interface specification, section Packet rates; plan, section Frozen architecture figures): a one-beat packet offered to a quiet ingress is taken in the cycle in which it is offered, and it is eligible for the first burst released in a later cycle, even the next cycle. The ingress is quiet when it has taken no beat in the 32 cycles before and no burst is in progress, from its release, in the same cycle included, to 16 cycles after its last beat leaves the PHY port. Elsewhere the descriptor write stays open, and no packet is eligible for an allocation released in the cycle in which its last beat is taken.

The reference model applies the rule: a quiet one-beat packet's descriptor counts as written at the first burst release after it, so the packet is eligible and its words count in that burst's DBRu. Otherwise the descriptor still comes after 2 to 24 cycles, drawn per corner. The model draws the ingress stall in every cycle as before and ignores it while the ingress is quiet, so that the random corners of the other runs draw as they did. Of the other runs, only the ``resets`` expectation changed: the five words of one burst report moved to an earlier place in the file among the beat records, while the status records keep their order and every record keeps its words.

``quiet_eligibility`` in tests/generate_cases.py adds three allocations of one queue to a run. A packet offered in the cycle before the first release must go in the first burst. A packet offered in the cycle of the second release must go in the third. ``xgs_basic`` runs it on queue 3 with releases 1,400 cycles apart from cycle 6002, and ``small_packets`` on queue 2 in 50G-PON mode with releases 400 cycles apart from cycle 9600. The generator stops when a packet is not taken by a quiet ingress where the run needs it, or goes in another burst. That check was seen to fail once on a bad input. A scratch model that never marked the ingress quiet stopped ``small_packets`` with::

    the packet offered in cycle 9599 is not taken by a quiet ingress in that cycle

With the new vectors, all eleven bench runs pass on the RTL. On the mutated copy, ``xgs_basic`` and ``small_packets`` fail at the DBRu of the first burst, which lacks the packet's 2 words, and then at its frame::

    MISMATCH test=small_packets cycle 9677 line time 18681: phy_data expected 0f130000020e seen 0f1300000000
    MISMATCH test=small_packets cycle 9678 line time 18684: phy_data expected 002001020000 seen 06e0ffff0000
    MISMATCH test=xgs_basic cycle 6355 line time 3795: phy_data expected e41afffbf5f1 seen e41afffbf7ff

The sign-off runs on the working copy of this change (same RTL and draw as commit 883f36a)::

    signoff run signoff/redshank_utc.toml --only lock,design,bench --out build/signoff/bench
    signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants

gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        15 of 15 items passed, 36 s
    PASS  coverage     3 of 3 items passed, 58 s
    PASS  mutants      2 of 2 items passed, 174 s

The mutant count is 28 of 30 (93.3%), with mutant 5 caught by ``test=small_packets``, and 20 of 20 in control logic. Coverage stays at 99.21% of lines (2,259 of 2,277) and 98.52% of branches (865 of 878). The two survivors are mutants 7 and 12, which tests/mutants/prove.py proves equivalent, so every drawn mutant is now caught or proved.

Main reset with a packet part-way in
------------------------------------

The model stopped on a packet part-way into the ingress at a main reset as a hazard, so no run covered the case. The specification already took a transfer in the cycles before the reset reaches a port as if the reset had come later, and ``ing_tready`` comes from a flip-flop behind the two-flop synchronizer. It now states the outcome (interface specification, section Resets): the packet is lost with every beat taken up to then, the three cycles from the fall of ``rst_main_n`` included, no event is posted, and the next beat offered after the reset starts a new packet. A longer packet that begins at a quiet ingress is taken one beat a cycle while its beats come back to back and no burst is in progress (section Packet rates), so the beats taken before the reset do not depend on the model's stall draws.

The model drops the packet at the reset and takes one offered beat in each of the three cycles from the fall (``RESET_INGRESS_CYCLES``), and it no longer stops on the case. The ``resets`` run gains a last section: a packet of eight beats goes into a quiet ingress, and ``rst_main_n`` falls at its minimum length 0, 2, 4 and 5 cycles after the first beat, so that 5, 3, 1 and no beats are left for after the reset. After each reset a sync and an allocation of queue 0 follow, and the burst must carry the new packet of 40, 24 and 8 bytes, or idle frames only. The other runs' vectors did not change.

The first version failed on the RTL with 525 ``phy_burst_en`` mismatches in three bursts, each expected low. The testbench takes an expected burst enable from its queue when the line time reaches the enable's first line time, without the cycle, and every section's burst started at the same line time after its reset, so the first burst took all four records. Each burst of the section now starts at a line time that no earlier part of the section reached. This is a limit of the testbench, which stays: two expected enables with the same first line time in different reset epochs need a line time between them that the later one's start exceeds.

With ``RESET_INGRESS_CYCLES`` at 3 every run passes on the RTL. The figure was seen to be exact on the RTL: vectors made with 2 and with 4 fail ``resets`` at the first new packet's frame, for example with 2::

    MISMATCH test=resets cycle 27025 line time 435: phy_data expected f0acfffbfbdb seen f0acfffbfdc9

The same two sign-off runs on the working copy with this section (commit 54ba4f2) gave ``PASS`` for lock, design and bench (46 s for the bench check), coverage (68 s) and mutants (224 s, ``-j 3``), with 28 of 30 mutants caught, 20 of 20 in control logic, and coverage still at 99.21% of lines and 98.52% of branches.

A status record part-way out at a main reset is covered in a second step. When the record goes out depends on delays that the model draws per corner, but a record that waits on a stalled stream does not: the stream takes one word in each cycle of ``sts_tready``. The specification now states that a record part-way out when the main reset reaches the port is cut, and that the first word after the reset starts a new record. The model leaves the cut record out of its outcome, as it leaves out every record that did not go out whole, instead of stopping. The testbench drops the words taken so far when the reset reaches the port, prints each cut record and their count, and compares the next record whole. The ``resets`` run stalls the stream before a burst, lets it take 1, 2 and 4 words of the waiting burst report, and drops ``rst_main_n`` while it is stalled again; a register read follows each reset, and each burst again starts at a line time that no earlier part of the section reached. The run passes on the RTL::

    cycle 38671: the main reset cut a status record after 1 words: 20134001
    cycle 44606: the main reset cut a status record after 2 words: 20134001 00000cea
    cycle 51198: the main reset cut a status record after 4 words: 20134001 00000e73 00000db3 00000e73
    status records cut by a main reset: 3

A scratch copy of the testbench that keeps the cut words fails the run on the first reply after each cut::

    MISMATCH test=resets cycle 38695 line time none: status kind 2 expected 20134001 00000ffc 00000f3c 00000ffc 0000001f seen 20134001 10260000 52534855

The ``resets`` run now takes 1.9 s of simulation, against 1.0 s before both sections.

With the status section, the sign-off runs on the working copy gave ``PASS`` for lock, design and bench (40 s for the bench check), and again after the fix below (35 s).

Reset offsets of the model
--------------------------

The fault of the model found with the reset stimulus (section Reset stimulus) had one cause. A main reset clears the grant queue in the model's step before that step moves records at the ``clk_ds`` edges of the same ``clk_main`` cycle, and its discard window began at the first of those edges. A record taken at that edge had moved before the reset began, so the specification discards it with the grant queue, but the model kept it, staged it after the reset and posted error event 3 for its unknown frame. The window now opens one ``clk_ds`` cycle earlier. The last section of ``resets`` now starts ``rst_main_n`` alone in ``clk_main`` cycles 0 to 19 of a record's transfer (3 to 19 before) and both resets in cycles -2 to 19 (0 to 19 before), and the run passes on the RTL. Opening the window two cycles earlier gives the same vectors, since no record moves at that edge in any run; only the ``resets`` vectors changed, by the one error event that is no longer expected.

On the working copy with all three changes, ``signoff run signoff/redshank_utc.toml --only lock,design,bench --out build/signoff/bench`` and ``--only mutants,coverage -j 3 --out build/signoff/mutants`` gave ``PASS`` for every check: 28 of 30 mutants caught, 20 of 20 in control logic, the survivors mutants 7 and 12, coverage 99.21% of lines and 98.52% of branches.

The gate simulation of the same vectors, ``signoff run signoff/redshank_utc.toml --only gatesim -j 2 --out build/signoff/gatesim`` on the working build's synthesized and final netlists (the layout of the scripts of commit dea8be5, whose RTL is the same), gave ``PASS  gatesim      22 of 22 items passed, 934 s``.

Packet rates
------------

One-beat packets to one queue are taken every second cycle, and each descriptor is written 10 cycles after its beat (a probe of the testbench on a scratch version of the ``small_packets`` run, not kept). The ``small_packets`` run offers 60 of them back to back in XGS-PON mode and releases an allocation 20 cycles after one every two cycles would have taken them all, so a block slower than about 2.3 cycles a packet fails it. A burst of them in 50G-PON mode cannot be used, because of the next figure.

Trial runs of 120 packets of one size in one 50G-PON burst of 2,400 words (a scratch version of the run, not kept) show where the read path falls behind the line:

.. list-table::
   :header-rows: 1

   * - Packet sizes, bytes
     - Result
   * - 64, 60, 56, 52, 48, 45
     - every beat as the model gives
   * - 24 and 64 alternating, 32 and 60 alternating
     - every beat as the model gives
   * - 44, 40, 36, 32, 16, 8, 4, 1, and 44 with 48 or 45 alternating
     - falls behind

When it falls behind, the block inserts zero lanes and sends the rest of the burst late. With 36-byte packets::

    MISMATCH test=small_packets cycle 2117 line time 5589: phy_data expected 2cc91c4a74e2 seen 2cc900000000
    MISMATCH test=small_packets cycle 2118 line time 5592: phy_data expected 44e80c9b1dc3 seen 1c4a74e244e8
    MISMATCH test=small_packets cycle 3811 line time 10671: phy_burst_en expected 0 seen 1
    MISMATCH test=small_packets cycle 3822 line time none: status kind 2 expected 21000079 0000148e 000013d1(at least) 0000148e 00000644 seen 21000079 0000148e 00001401 0000148e 00000713

The burst ran 1,811 beats against its grant of 1,604, with the laser on, and no idle XGEM fill was sent. The specification now gives the bound (interface specification, section Packet rates) and the design review lists the fault as C8. The ``small_packets`` run sends a 1,800-word 50G-PON burst of 64-byte packets and a 1,000-word burst that ends in 45-byte packets, and prints ``FIGURE small_packet_fill_percent 100`` for the first: every granted beat carries packet frames or LDPC gaps. Signoff takes it as the figure ``bench_small_packet_fill_percent``, and no goal is set for it.

The fault is kept as a listed miss. The ``short_packets_overrun`` run is generated with the others but left out of the bench list, so that sign-off's bench and mutant checks still pass. It sends one 50G-PON burst of 120 packets of 44 bytes on a 2,400-word grant. ``tests/faults/run.sh`` builds the testbench in Verilator, runs it to the end of the burst with ``+mismatch_limit=100000`` (a plusarg that the testbench gained for this, which keeps its stop after 5 mismatches by default) and fails while the burst overruns its grant. ``make known_faults`` runs it, and ``make signoff`` counts it among its own checks. On commit 4dea850 it fails as expected, after about 20 s with the build::

    MISMATCH test=short_packets_overrun cycle 1413 line time 3477: phy_data expected 0100000032ec seen 010000000000
    MISMATCH test=short_packets_overrun cycle 2814 line time 7680: phy_burst_en expected 0 seen 1
    MISMATCH test=short_packets_overrun cycle 2863 line time none: status kind 2 expected 21000079 00000b2e 00000a71(at least) 00000b2e 00000644 seen 21000079 00000b2e 00000aa1 00000b2e 00000674
    faults: 1031 MISMATCH lines in build/faults/short_packets_overrun.log
    faults: burst of Alloc-ID 1024 ran 1652 beats against its grant of 1604 beats

The first zero lanes come 205 beats into the burst, and the laser stays on for 48 beats past the grant. The overrun is shorter than in the trial with 36-byte packets, because a 44-byte packet is only just below the bound. The script passes ``g50_basic`` (exit 0), and it fails on a missing stimulus, on a compile error in a scratch copy of the testbench and on a time-out of 0.05 s (``FAULTS_TIMEOUT``).

Reset stimulus
--------------

The ``resets`` run gains a section that starts ``rst_main_n`` alone in ``clk_main`` cycles 3 to 19 of a record's transfer, and both resets in cycles 0 to 19, each at its minimum length, with a register read and a record offered from the cycle the pin rises. The design review's table of reset cases (section Reset cases) maps every case to its run. Two attempts found a fault of the model: with 250 cycles between resets, ``rst_main_n`` alone at cycles 0 to 2 and both resets at cycles -2 and -1 make every model corner post error event 3 for the record, while the block discards it without an event as the specification requires::

    MISMATCH test=resets cycle 28522 line time none: 2 status records of kind 3 not seen, the first 3300004d

Those offsets are left out of the new section. The earlier section still covers ``rst_main_n`` alone at cycles -2, -1, 1 and 2 and both resets at cycles 0 and 3, with 300 cycles between resets. Power-on with both resets at their minimum is in ``small_packets``. A packet part-way into the ingress and a status record part-way out at a main reset are still not covered, because the model stops on both as a hazard.

Results of commit 883f36a
-------------------------

Both runs were repeated on commit 883f36a, which carries the bench check, the ``small_packets`` run and the new reset section::

    signoff run signoff/redshank_utc.toml --only lock,design,bench --out build/signoff/bench
    signoff run signoff/redshank_utc.toml --only mutants,coverage -j 4 --out build/signoff/mutants

.. list-table::
   :header-rows: 1

   * - Check
     - Commit 8100573
     - Commit 883f36a
   * - bench runs passing
     - 10 of 10
     - 11 of 11
   * - mutants caught, all modules (sign-off's count)
     - 27 of 30
     - 27 of 30, and 29 of 30 with the two proofs
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.21%
     - 99.21%
   * - branches covered
     - 98.52%
     - 98.52%
   * - ``FIGURE throughput_mbps``
     - 49,767
     - 49,767
   * - ``FIGURE small_packet_fill_percent``
     -
     - 100

The bench check took 18 s and the mutant run 167 s, coverage 36 s. The eleven runs took 5.2 s of simulation wall time together, run side by side by the signoff command (``resets`` 1.0 s and ``workload`` 1.2 s the longest). The draw is unchanged, and sign-off's own equivalence attempt still lists mutants 7 and 12 as survivors, because its proof of the whole design does not finish in its minute. The lock check fails on commit 883f36a as on its parent 371f505, because the locked copy of the limits adds the frozen outline goal (``die_area_um2`` at most 35,734), which signoff/redshank_utc.limits.toml does not yet carry.

Read debt
---------

Release 1.2 adds the read debt to the fragmenter and loads the ingress's command register through a multiplexer. The model applies the specification's steps, its unit tests were each seen to fail on a wrong rule (26 or 28 in place of 27, no word position, no carried debt, fill in XGS-PON mode, no clip to X), and the new ``short_packets`` run replaces ``short_packets_overrun`` in the bench list, which now holds the twelve runs that sign-off allows. Its sections are listed in the design review, rows C8, R4 and D1 to D13.

The vectors of four existing runs changed, because bursts that carry short frames now carry fill: ``errors`` (three bursts of 40-byte packets, a 5-word idle frame after each), ``frames`` (a burst ends on a clipped 3-word idle frame where a 1-word fragment went, so a later burst resumes one word more), ``small_packets`` (3 idle words after each 45-byte packet) and ``workload`` (five bursts carry 32 words of fill in all, after short resumed fragments or short packets; its refills follow the co-simulated credits, so its stimulus changed too). ``config`` gained a section in which a write waits for room for its reply with a command beat of bad ``ing_tkeep`` behind it.

Sign-off on the working tree (``signoff run signoff/redshank_utc.toml --only lock,design,bench``, then ``--only mutants`` and ``--only coverage``, each with its own ``--out``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 tests
   * - bench runs passing
     - 11 of 11
     - 12 of 12
   * - mutants caught
     - 28 of 30
     - 28 of 30
   * - in control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.21%
     - 99.22%
   * - branches covered
     - 98.52%
     - 98.66%
   * - ``FIGURE throughput_mbps``
     - 49,767
     - 49,721
   * - ``FIGURE small_packet_fill_percent``
     - 100 (content share of the 64-byte burst)
     - 23 (idle fill of the 44-byte burst)
   * - ``FIGURE smallest_packet_fill_percent``
     -
     - 80 (idle fill of the 1-byte burst)

The draw put no mutant into the changed logic; the survivors are still 7 and 12, proved to change no output. Sixteen hand mutants of the changed lines, each run on a copy of the sources against all twelve runs, were caught but four: removing the wait for the debt update before a data decision (the next head descriptor is asked for only after the packer's pop, so no data decision can fall in the cycle after a fetch), dropping the mode from the fill condition or from the debt update (the debt stays 0 in XGS-PON mode, or the fill stays gated by the mode), and removing the command register's reset (the register is read only while the command's valid flag, which keeps its reset, is set). Those four were reasoned to change no output, not proved, and that is left open. The copies and their runner were probes and are not kept.

The short_packets run at first kept bursts closer together. There, an XGS-PON burst released while the fragmenter still decided the frames of the burst before read its first word 162 or 165 lanes before its first beat, against the frozen 183, and a 50G-PON burst whose first descriptor read met a descriptor write read it 138 lanes ahead against 141. The first beats were right. The plan now states the two conditions under which the frozen figures hold, and the run keeps to them (design review, rows D12 and D13).

Burst enables across reset epochs
---------------------------------

The testbench took an expected burst enable from the head of its queue when the line time reached the window's first line time, together with every record behind it that had the same first line time, and it did not look at the reset epoch. Every main reset starts the line time again at 0. A window of a later epoch was therefore opened in an earlier epoch whenever that epoch reached its first line time after its own last window had opened, and a window whose epoch ended before its first line time stayed at the head and was opened in a later epoch. The ``resets`` run worked around this by starting each burst after a reset at a line time that no earlier epoch had reached (section Main reset with a packet part-way in).

An ENABLE record now carries its epoch in bits 55:40, which is the number of TIMELINE records before the one in force at its first beat. Mode changes and presets start an epoch too. The testbench counts TIMELINE records as it follows the line time, carries the count through the PHY delay beside the line time, and opens a window only on the beat of its own epoch and first line time. A window opens once at most. A required window that never opens fails the run at its end, and so does a required window still open at a main reset or at the end of the run. An enable on a beat that no open window covers was already a mismatch. The generator fails when two windows share an epoch and a first line time, or when a window's first line time is not the line time of its first beat in its epoch. The expectations of nine runs changed in their ENABLE records alone, and ``resets`` changed as below. ``xgs_basic`` and ``laser`` have a single TIMELINE record and did not change.

The ``resets`` run no longer needs the workaround. The four bursts after the ingress resets start at line time 414 in epochs 54 to 57, and two bursts of the status section start at 594 in epochs 58 and 59. The generator checks the first four::

    resets:
      burst enables: 35 in 10 epochs, 2 first line times used in more than one epoch
      bursts 137, 138, 139, 140: burst enables from line time 414 in epochs 54, 55, 56, 57

The run is 38,481 cycles long instead of 59,881. It carries the same 703 burst beats, 29 burst reports, 4 credits and 3 cut status records, and it takes 1.6 s of simulation instead of 2.5 s on the same build.

Three probes ran on copies of the testbench and the vectors outside the repository, built with Verilator as the bench is:

.. list-table::
   :header-rows: 1

   * - Vectors
     - Previous testbench
     - New testbench
   * - new ``resets``
     - fails, 985 ``phy_burst_en`` mismatches in six windows (with ``+mismatch_limit=100000``)
     - passes
   * - previous ``resets``, plus a required window in epoch 54 from line time 984 to 1086
     - passes
     - fails
   * - new ``resets``, with the window of epoch 56 ending 30 line times late
     - fails in epoch 54
     - fails in epoch 56

In the first probe, the previous testbench opens the windows of epochs 55 to 57 at line time 414 of epoch 54, that of epoch 59 with that of epoch 58, and that of epoch 60 (line time 474) in epoch 59. The block is right in every case::

    MISMATCH test=resets cycle 29758 line time 414: phy_burst_en expected 0 seen 1
    MISMATCH test=resets cycle 36552 line time 474: phy_burst_en expected 1 seen 0

The second probe is a dropped burst. The added window equals the window of epoch 55's burst, but epoch 54 is reset near line time 840, so the block can never meet it. The previous testbench kept the record at the head of its queue through the reset and opened it at line time 984 of epoch 55, together with the equal window of burst 138, so the run passed. The new testbench fails it::

    MISMATCH test=resets cycle 59881 line time none: 1 burst enables not met, the first the burst enable of burst 999 from line time 984 to 1086 of epoch 54

In the third probe, the new testbench reports the wrong window where it belongs (cycle 31355, line time 519), and the previous one reported it in another burst's epoch (cycle 28513). The probes need a bench run of their own, so they are not kept. The model's unit tests gain one in which the same grant after each of two main resets gives two windows from line time 1053, in epochs 0 and 1.

Sign-off on the working tree (``signoff run signoff/redshank_utc.toml --only lock,design,bench``, then ``--only mutants -j 2`` and ``--only coverage -j 2``, each with its own ``--out``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Enables by epoch
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - mutants caught
     - 28 of 30
     - 28 of 30
   * - in control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.22%
     - 99.22% (2,286 of 2,304)
   * - branches covered
     - 98.65%
     - 98.65% (880 of 892)

The checks took 18 s for the bench, 246 s for mutants and 27 s for coverage. The survivors are still mutants 7 and 12. Expected beats are still taken from the head of their queue by line time alone, so a later epoch's first beat at a line time that the earlier epoch reaches after its own last beat would be compared in the earlier epoch. No run has that case, and it was not tried.

Open
----

A trial (not kept as a run) offered 128 one-beat packets back to back to the eight queues in turn. A release 240 cycles after the first beat found all sixteen packets of queue 0 eligible, the last of them the 121st offered, and a release at 230 cycles did not. The specification says that the ingress takes one beat a cycle while the holding register is free, and the model, which lets a quarter of the ingress cycles stall and allows 24 cycles for each descriptor, has that descriptor by cycle 185. The figure fits the ingress parser, which writes at most one descriptor every other cycle. The specification gives no bound on the descriptor write, so no run holds the block to it yet. Gate-level simulation is recorded on its own (Gate simulation from random starts).
