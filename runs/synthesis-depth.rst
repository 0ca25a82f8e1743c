First synthesis and the lookahead depth
=======================================

The first synthesis of the full RTL ran ORFS synthesis (``make synth``) with LVT and SLVT cells at the slow corner, hierarchy kept, at ``LOOKAHEAD_DEPTH`` = 8. It gave 121,287 cells against the plan's estimate of about 45,000 at synthesis, and 16,246 um2 of cell area against 5,300.

.. list-table:: Cells per unit (build/redshank_utc/synth_cells.txt)
   :header-rows: 1

   * - Unit
     - Plan
     - Depth 8
     - Depth 4
   * - ``alloc_scheduler``
     - 4,500
     - 18,729
     - 10,898
   * - ``fragmenter``
     - 4,500
     - 20,826
     - 17,142
   * - ``status_tx``
     - 1,000
     - 16,738
     - 16,730
   * - ``word_gearbox``
     - 2,500
     - 13,181
     - 12,773
   * - ``config_regs``
     - 2,500
     - 8,391
     - 8,432
   * - ``read_packer``
     - 4,500
     - 8,287
     - 8,291
   * - ``ingress_parser``
     - 2,800
     - 8,209
     - 8,082
   * - ``descriptor_ring``
     - 1,500
     - 8,247
     - 8,071
   * - ``rs_encoder``
     - 9,000
     - 7,915
     - 7,687
   * - ``packet_buffer``
     - 3,500
     - 5,378
     - 5,581
   * - ``burst_assembler``
     - 6,000
     - 2,720
     - 2,581
   * - ``grant_queue``
     - 1,500
     - 1,497
     - 1,497
   * - ``scrambler``, ``phy_tx``, reset synchronizers
     - 1,000
     - 1,157
     - 928
   * - total
     - 45,000
     - 121,287
     - 108,705

The depth-4 column was taken from the same RTL after the change of ``LOOKAHEAD_DEPTH`` (``make BUILD=build/trial synth``). A small part of the difference elsewhere comes from RTL fixes between the two runs.

Cause
-----

Flip-flops dominate: 23,768 of the 121,287 cells are ``DFFHQNx1`` and 15,663 are inverters, most of them on the flops' inverted outputs. The plan counted the logic but not the storage that the specification fixes. The 64-word status queue alone is 2,112 flops with its 64-to-1 read multiplexer. The fragmenter keeps a copy of every released allocation and up to five PLOAM messages while they wait for the assembler. The gearbox holds a 64-word FIFO. Every flip-flop, data included, has a synchronous reset.

Decision
--------

``LOOKAHEAD_DEPTH`` is set to 4, the accepted value nearest to 48,000 placed cells, which saved about 7,800 cells in the scheduler. The shortest back-to-back allocation becomes 22 beats (plan, Timing of an allocation). The design stays about 2.3 times the planned count. The size check of the locked limits allows 144,000 cells at synthesis, so it is not a sign-off miss, but the owner's figure of about 48,000 placed cells is missed, and the list of open items carries it.

Ways to bring the count down without cutting function were seen but not made in this round: the scheduler could hold each allocation until the assembler opens its burst, so that the fragmenter's copies go; the status queue could be 16 words deep; the gearbox FIFO passed its unit benches at 32 words.

Area reduction at depth 4
-------------------------

The depth-4 synthesis was read unit by unit from its statistics report (``synth_stat.txt``). Of its 108,705 cells, 21,101 were ``DFFHQNx1`` and 15,856 were inverters. ASAP7's usable flip-flops have only an inverted output, and hierarchical synthesis cannot fold that output's inverter into logic in another module, so every register that fed a module port or another register carried one. Each flip-flop also had a gate at its input for the synchronous reset, data registers included. The largest single structures were the 64-word status queue with its 64-to-1 read multiplexer, the 64-word gearbox FIFO and the fragmenter's shift queues.

The changes below keep every function of the interface specification, and only the status queue depth changes a size that it states. Control registers (valid flags, states, pointers, counters and the registers behind control outputs) keep their reset. Each change was run through ``python3 tests/generate_cases.py --check``, ``signoff run signoff/redshank_utc.toml --only lock,design,bench`` and tests/xcheck/run.sh. Every run gave the same result as before each change: nine bench runs pass, ``resets`` stops at the same report with the same five mismatches, the workload gives 49,767 Mb/s, and the four-state check finds no unknown control output.

.. list-table:: Changes, with the cells of each unit synthesized alone in ORFS (the settings of flow/config.mk with the unit as top)
   :header-rows: 1

   * - Change
     - Unit
     - Before
     - After
   * - Status queue of 16 words, in place and without reset, report entries without reset
     - ``status_tx``
     - 16,606
     - 5,855
   * - Queue data without reset in ``shift_queue`` and ``register_queue``
     - ``fragmenter``, ``read_packer``
     - 17,151, 8,243
     - 16,008, 7,944
   * - Buffer holding, bank data and capture registers in place and without reset
     - ``packet_buffer``
     - 5,581
     - 3,615
   * - Gearbox FIFO of 32 words, rows without reset
     - ``word_gearbox``
     - 12,911
     - 9,247
   * - Gearbox stage words, lane slots and next-burst fields without reset
     - ``word_gearbox``
     - 9,247
     - 9,036
   * - Scheduler data registers without reset
     - ``alloc_scheduler``
     - 11,042
     - 10,238
   * - Every other shift queue stage stored inverted
     - ``fragmenter``
     - 16,008
     - 12,780
   * - ``gated_register`` stores the complement of its value
     - ``config_regs``, ``ingress_parser``
     - 8,431, 7,973
     - 7,646, 7,363
   * - Bank registers beside the macros store the complement
     - ``packet_buffer``
     - 3,615
     - 3,023
   * - Configuration registers of more than one bit as gated registers
     - ``config_regs``
     - 7,639
     - 6,603
   * - Descriptor ring state in gated registers per queue
     - ``descriptor_ring``
     - 8,246
     - 7,475
   * - Alloc-ID dropped from the burst information, which nothing reads
     - ``fragmenter``
     - 12,780
     - 12,724
   * - Read packer input, previous and payload registers without reset
     - ``read_packer``
     - 7,944
     - 7,830
   * - Fragmenter working, space, cache and fetch registers without reset
     - ``fragmenter``
     - 12,724
     - 12,236

The status queue depth is a choice of the interface specification, which now gives 16 words, and the model and the ``config`` vectors follow it. A stream with ``sts_tready`` high drains the queue a word a cycle, so only a stalled stream sees the smaller queue, as earlier drops of reports and events. The gearbox FIFO passed every bench run at 16 and 8 words as well. Single 50G-PON bursts made only of small packets were also generated with the builder of tests/generate_cases.py, without being kept as runs. Such a burst falls behind the line at the same point with 32 words as with 64 (19 packets of 32 bytes pass and 20 fail, 7 packets of 8 bytes pass and 8 fail), while 16 words fail already at 18 packets of 32 bytes, so the FIFO stays at 32.

The full synthesis of commit 73706cb (``make BUILD=build/area synth``, 2 min 6 s on three cores) gives 82,632 cells, 18,417 flip-flops, 8,475 inverters and 11,816 um2, with 19.3% SLVT cells. It gave the same count when it was repeated. Units whose RTL did not change between two commits still moved by up to 1.6% (``config_regs`` 6,514 cells at commit 967e325 and 6,616 at 73706cb), so a difference of a hundred cells in one unit is within that spread, and a unit alone can differ from the same unit in the full design.

.. code-block:: text

   unit                        cells   flops   area um2  macros
   total                      108705   21102    14539.8      10     depth 4, before
   total                       82632   18417    11815.6      10     commit 73706cb

Because many data registers lost their reset, the netlist was also simulated from random starts with ``signoff run signoff/redshank_utc.toml --only gatesim -D build=build/area``. The part on the final netlist cannot run yet, since there is no final database. On the synthesized netlist every run but ``resets`` passes from all ones and from one of the three random starts, and the depth-4 netlist (commit 178414a, synthesized the same way) gives the same picture. Every other failure on either netlist is a status word that the testbench takes in cycle 0, before the reset has acted, from the random value of the output register (``49d96f6e`` in every run of seed 3 here), so the testbench, not the block, has to wait for the reset there.

.. list-table:: Cells per unit (build/area/synth_cells.txt)
   :header-rows: 1

   * - Unit
     - Plan
     - Depth 4
     - Depth 4, commit 73706cb
   * - ``alloc_scheduler``
     - 4,500
     - 10,898
     - 10,359
   * - ``fragmenter``
     - 4,500
     - 17,142
     - 12,431
   * - ``status_tx``
     - 1,000
     - 16,730
     - 5,900
   * - ``word_gearbox``
     - 2,500
     - 12,773
     - 8,887
   * - ``config_regs``
     - 2,500
     - 8,432
     - 6,616
   * - ``read_packer``
     - 4,500
     - 8,291
     - 7,842
   * - ``ingress_parser``
     - 2,800
     - 8,082
     - 7,338
   * - ``descriptor_ring``
     - 1,500
     - 8,071
     - 7,524
   * - ``rs_encoder``
     - 9,000
     - 7,687
     - 7,708
   * - ``packet_buffer``
     - 3,500
     - 5,581
     - 3,023
   * - ``burst_assembler``
     - 6,000
     - 2,581
     - 2,567
   * - ``grant_queue``
     - 1,500
     - 1,497
     - 1,497
   * - ``scrambler``, ``phy_tx``, reset synchronizers
     - 1,000
     - 928
     - 928
   * - total
     - 45,000
     - 108,705
     - 82,632

Some attempts gave nothing and were left out. ABC's area script (``ABC_AREA=1``) gave 85,371 cells against 84,697 with the speed script, both on the RTL of commit 3910b5c. Registers that feed a read multiplexer in their own module gained nothing from a stored complement (the status queue words) or from losing their reset (the status event entries and the scheduler's begin times). Synthesis already folds about half of those inverters into the multiplexer, 264 of the 528 in the status queue. The assembler's source and stream data without reset gave 2,838 to 2,642 cells with the unit alone but 2,567 to 2,741 in the full synthesis (82,900 in all), and the ingress port beat without reset gave 7,363 to 7,448 with the unit alone, so both keep their reset. A read-packer group queue of three groups passed the bench, but two failed the workload, so four are kept for margin.

The design is still about 1.7 times the planned count, and placement has not been rerun on this netlist. What remains is mostly storage and arithmetic that the specification fixes: the 16-entry frame time table, the staged copies of the burst profiles, five PLOAM copies, the per-queue pointers and counts, and the configuration registers. These further savings were estimated but not made:

- Keeping each allocation in its scheduler slot until the assembler opens its burst would remove most of the fragmenter's opening copies. Each copied bit now costs one flip-flop and no logic, so with a fifth slot and the 145-bit slot read multiplexers the estimate is about 150 cells.
- A 16-word gearbox FIFO saves 1,768 cells in the unit, but a burst of small packets falls behind one step earlier.
- The remaining registers that drive module ports (the scheduler's release register, the gearbox beat registers, the read packer's outputs) carry about 420 inverters that a stored complement would remove. The release register alone gave 89 cells in a trial.
