Redshank-UTC plan
=================

Redshank-UTC is the upstream transmission-convergence burst framer of a 50G-PON ONU. It takes allocation records from the downstream framer and packets from the SoC queue manager, and it sends each upstream burst to the PHY at the lane that the OLT granted. It is one flat block, ``redshank_utc``, closed on ASAP7 at 1.0368 GHz with about 48,000 placed cells and ten SRAM macros. This plan gives the structure, clocking, floorplan and the sizes derived from them. What you see at the ports and registers is in the interface specification (doc/interface.rst).

Data flow
---------

Allocation records enter on the north edge in ``clk_ds`` and cross into ``clk_main`` through the grant queue. The scheduler computes each start, stages the allocations, and releases each one a fixed preparation time ahead of its start. Packets enter on the west edge, are written into the packet buffer, and are described in the descriptor ring. At a release the fragmenter reads the queue's packets through the packer, cuts them into XGEM frames that fit the grant, and passes them to the burst assembler, which adds the preamble, delimiter, burst header, PLOAM, DBRu and trailer. The word gearbox places the stream on 48-bit beats at the start lane and leaves the code-block gaps. In XGS-PON mode the RS encoder fills the parity gaps and the scrambler follows. The PHY registers on the east edge drive one beat a cycle in 50G-PON mode and one every fifth cycle in XGS-PON mode.

The stream from the packer to the gearbox carries two 32-bit words a cycle with a word count. One word a cycle would carry only 33.2 Gb/s, below the 49.77 Gb/s of the line.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
   * - ``grant_queue``
     - skid buffer at the grant port, 64-record queue in the 64x64 register file, Gray pointers through two-flop synchronizers, four-phase reset handshake
   * - ``alloc_scheduler``
     - line time, frame time table, staging table of ``LOOKAHEAD_DEPTH`` entries in start order, release by modular compare
   * - ``ingress_parser``
     - skid buffer, four beats into a 256-bit buffer word, drop rules, configuration commands
   * - ``packet_buffer``
     - eight 256x64 macros, bank registers beside each macro, write holding register, read-first arbiter
   * - ``descriptor_ring``
     - 256x34 ring, per-queue pointers, occupancy counts, credits
   * - ``read_packer``
     - buffer reads, half select, byte rotation, prefetch queue
   * - ``fragmenter``
     - the fragment decision, read debt, XGEM headers with HEC, idle fill, DBRu occupancy
   * - ``burst_assembler``
     - preamble, delimiter, burst header, PLOAM, DBRu with CRC-8, trailer with BIP-32
   * - ``word_gearbox``
     - beats, start lane, code-block gaps, laser timing, first and last markers
   * - ``rs_encoder``
     - RS(248,216), six symbols a beat, one-cycle feedback
   * - ``scrambler``
     - x^58 + x^39 + 1 over 48 bits a beat, preloaded per burst
   * - ``phy_tx``
     - PHY output registers and the burst enable register
   * - ``config_regs``, ``status_tx``
     - register map, replies, status queue and record formats

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``clk_main``
     - ``clk_main``
     - 1.0368 GHz
     - 964.5 ps
     - 28.9 ps (3%)
     - 8 ps
     - everything except the write side of the grant queue
   * - ``clk_ds``
     - ``clk_ds``
     - 777.6 MHz
     - 1286.0 ps
     - 38.6 ps (3%)
     - 8 ps
     - grant port registers and the grant queue's write side
   * - shift
     - both clock ports
     - 100 MHz
     - 10 ns
     - 300 ps
     - 8 ps
     - scan shift

The main clock is the 50G-PON line rate over the beat width, 49.7664 Gb/s / 48 bits. The two functional clocks are asynchronous. Only the grant queue's Gray pointers and its reset handshake flags cross, each bit through a two-flop synchronizer (the reference text on synchronization of external signals, section on synchronization modules). Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one ``clk_main`` period with its hold check cut, so that a pointer bit settles within one period of the reader.

Every control flip-flop (valid flags, states, pointers, counters and the registers behind control outputs) has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. Data registers that are read only behind such a flag, such as queue entries, FIFO rows and pipeline fields, have no reset. Each reset pin goes to a two-flop synchronizer in its own domain. The burst enable is the exception. It drives a laser, so it comes from a registered output (the reference text on the HDMI transmitter, section on its output registers), here a non-scan ``DFFASRHQNx1_ASAP7_75t_L`` whose asynchronous set turns the laser off while ``rst_main_n`` is low or ``scan_mode`` is high. ``scan_mode`` stays high through shift and capture, so a captured pattern can never turn the laser on.

The grant queue uses a four-phase handshake between its sides. A side that enters reset stops its transfers, raises its flag and holds its pointer. The far side sees the flag, stops, clears its own pointer and acknowledges. The first side clears its pointer only when the acknowledge has crossed back, and the pointers are compared again two cycles after both flags have fallen. A pointer therefore never moves by more than one Gray step while the far side samples it.

.. list-table:: Minimum reset length
   :header-rows: 1

   * - Reset
     - Length
     - Derivation
   * - ``rst_main_n``, ``rst_ds_n``
     - 12 cycles of ``clk_main`` and 12 of ``clk_ds``
     - two cycles through the reset synchronizer, one to raise the flag, and three cycles of the far clock through its synchronizer and flag register, with the rest as margin for the pipelines that the reset clears; the acknowledge may return after the reset ends, and ``gnt_ready`` stays low until it has

There are two modes. In ``func`` the scan enable and scan mode are held at 0 by case analysis. In ``shift`` both are held at 1, both clock ports carry a 10 ns clock, and the functional clocks are not defined. Scan is full scan with nine chains, eight in ``clk_main`` and one in ``clk_ds``. No chain mixes clocks, and no chain ends on the first stage of a synchronizer. Clock gates are ``clock_gate`` instances around ``ICGx1_ASAP7_75t_L``, whose test enable takes ``scan_en``.

Port budgets
------------

All inputs are registered before any logic and all outputs come from flip-flops, so the inside share of each port path holds only the pin buffer and the wire to the port register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Outside share
     - Inside share after uncertainty
   * - Ingress and status
     - west
     - ``clk_main``
     - 340 ps
     - 595.6 ps
   * - Grants
     - north
     - ``clk_ds``
     - 580 ps
     - 667.4 ps
   * - PHY
     - east
     - ``clk_main``
     - 480 ps
     - 455.6 ps
   * - Scan
     - west
     - shift
     - 4.0 ns
     - 5.7 ns

Budgets count from the mean clock arrival at the registers, and the registers on port paths must arrive within 30 ps of the tree's mean.

Timing of an allocation
-----------------------

Line time counts 16-bit lanes in 24 bits, three lanes a beat, so a start on any lane, and so on any XGS-PON word, is exact. A record's start is its frame's time plus StartTime plus the equalization delay. The frame comes from the record's frame number, looked up in a table of the last 16 frame times, so a record is tied to its own frame however long it waited at the port or in the queue. Starts are ordered and compared as (S - L - T) modulo 2^24 read as a signed number, which holds as long as no start lies 2^23 lanes or more ahead.

The preparation time L covers the scheduler's compare register, the descriptor read, the four-cycle buffer read, the packer, fragmenter and assembler, and the gearbox and output pipeline. It is L = 192 lanes: 64 cycles in 50G-PON mode and 64 beats (320 cycles) in XGS-PON mode. An allocation keeps its staging entry until its burst begins, so the shortest allocation that can follow another back to back is ceil(L / (``LOOKAHEAD_DEPTH`` - 1)) cycles.

.. list-table::
   :header-rows: 1

   * - Mode
     - L
     - Shortest back-to-back allocation at depth 4
   * - 50G-PON
     - 64 cycles
     - ceil(64 / 3) = 22 cycles, 22 beats
   * - XGS-PON
     - 320 cycles
     - ceil(320 / 3) = 107 cycles, rounded up to 22 beats

``LOOKAHEAD_DEPTH`` was planned at 8 and is accepted from 4 to 16. The first synthesis of the full design at depth 8 gave 121,287 cells, far above the 48,000 planned, so the depth is set to 4, the value nearest that count. Each staged entry costs about 800 to 1,100 cells of the scheduler. In 50G-PON mode no burst is shorter than about 60 beats (its 84 gap words alone take 56), so the bound matters only in XGS-PON mode.

Packet buffer
-------------

The buffer holds 512 words of 256 bits in eight ``fakeram_256x64`` macros: words 0 to 255 in the lower half, 256 to 511 in the upper half, each word spread over four lanes of 64 bits. A read always wins over a write in its half, so the read latency is fixed. The request register loads at edge n, the address registers beside each macro at n+1, the macro samples its address at n+2, the capture registers beside each macro load at n+3, and the packer's input register loads after the half select at n+4. The read latency is four cycles, two inside the limit of six. Writes wait in one 256-bit holding register, and the ingress stalls while it is full. A packet's descriptor is written only after its last word has left the holding register.

The shipped models of all three macro shapes OR a write into the old word, and the register file's model has the wrong ports. The project's own models (macros/) overwrite on write with the shipped read timing, and they are the macros' models everywhere. Every macro has only a typical timing view, so it is derated by 10% in both directions, and every figure that rests on it is an estimate.

.. list-table:: Memories
   :header-rows: 1

   * - Instances
     - Macro
     - Size
     - Clock
     - Use
   * - 8
     - ``fakeram_256x64``
     - 16.72 x 42.0 um
     - ``clk_main``
     - packet buffer
   * - 1
     - ``fakeram7_256x34``
     - 8.93 x 42.0 um
     - ``clk_main``
     - descriptor ring
   * - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.0 um
     - write ``clk_ds``, read ``clk_main``
     - grant queue

Read path budget
~~~~~~~~~~~~~~~~

The fragmenter asks for a queue's head descriptor only once the read packer has popped the packet before it, so each data frame is decided in turn, when its head descriptor arrives. Counted from one fetch to the next, the loop takes at most 9 + k cycles, k being the frame's buffer reads, and longer only while everything behind the read path is full:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - packer accepts the fetch, issues its k reads, pops the packet with the last one
     - 1 + k
   * - descriptor request register
     - 1
   * - ring port registers, macro, response register
     - 3
   * - cached head, decision
     - 2
   * - fetch register
     - 1
   * - descriptor write ahead of the read at the ring's port
     - 1
   * - Total
     - 9 + k

The ring's port gives a descriptor write priority, and the ingress writes at most every second cycle, so a read waits at most one cycle.

At three lanes a cycle a frame of f payload words gives the line 2 (f + 2) lanes, and its successor can follow 27 + 3k lanes later. The fragmenter keeps the difference as a read debt in lanes and, before the next data frame, sends an idle XGEM frame of min(ceil(d / 2), X) words once the debt reaches 4 lanes, the shortest idle frame. That idle decision is made while the loop waits for the next head descriptor, which comes at least five cycles after the fetch, so it adds no cycle to the loop. The debt left uncovered when a data frame starts is therefore at most 3 lanes. The first data frame of a burst starts with no debt, and its first read comes 46 cycles or more before the burst's first beat (see Frozen architecture figures), while the line needs its first payload word at least 7 words after the start of the burst. The debt ignores the LDPC gaps and the buffering ahead, so some of the fill is not strictly needed. The data-only size is 57 bytes. The debt is at most 27 lanes (three frames of 53 to 56 bytes leave 3, and a 1-byte frame then adds 24), so it is 5 bits wide. Its update works on the fetch register in the cycle after the fetch, and the decision loop waits for it before its next decision on a data frame.

In XGS-PON mode the line takes three lanes in five cycles. The shortest frame (3 words, one read) lasts 10 cycles against a loop of 9 + 1, and a frame that needs two reads has at least 4 words (13.3 cycles against 11), so no fill is needed. The margin of the 3-word frame is exactly zero: one more cycle in the loop would need fill in XGS-PON mode too.

FEC structures
--------------

In XGS-PON mode the gearbox leaves 8 words after every 54 data words and after the shortened last block, and the RS encoder fills them. A codeword is 248 bytes, which is not a multiple of the six bytes of a beat, so codewords start at byte offsets 0, 2 and 4 of a beat in turn, and the region itself can start at any lane. The encoder computes the six feedback symbols of a beat from the top parity symbols and the data, then updates all 32 parity symbols from them in the same cycle. In 50G-PON mode the gearbox leaves 84 words (56 beats) after every 456 data words (304 beats), counted in lanes from the region's first lane, for the PHY's LDPC parity. The fragmenter computes the data words that fit the grant after these gaps once per allocation, so its decision loop only subtracts frame sizes, one decision every two cycles.

Floorplan
---------

The outline is a rectangle 1.6 times as wide as it is tall, sized so that the standard cells and macros at synthesis fill 53% of the core. With the plan's estimate of 5,300 um2 of cells and 6,230 um2 of macros, the core is about 21,800 um2, near 187 um by 117 um. The frozen netlist has 11,836 um2 of cells and 6,227 um2 of macros, which gives a core of 233.71 by 145.80 um (34,075 um2) and, with 2.16 um on every side, a die of 238.03 by 150.12 um (35,733 um2). That outline is frozen with the RTL (runs/rtl-freeze.rst).

The eight buffer macros stand in two rows of four, flush with the west edge: the lower half along the south edge and the upper half along the north edge, so each lane is a column of two macros. Every macro pin lies on one side edge, so the lanes face each other in pairs. Lane 0 (mirrored, against the west edge) and lane 1 face channel A, and lane 2 (mirrored) and lane 3 face channel B. Each channel is 14 um wide and holds the address, write data and capture registers of its four macros, so the array is 4 x 16.72 + 2 x 14 = 94.9 um wide. The band between the rows, 117 - 84 = 33 um tall, holds the ingress, configuration and status logic at its west end, and the buffer control east of them. The packer sits just east of the array at mid-height, so the read buses run 80 to 140 um on M5 and M6. The fragmenter, assembler, gearbox, RS encoder, scrambler and PHY registers follow toward the east edge. The grant queue macro is flush with the north edge east of the array, above the scheduler, with the grant pins over it. The descriptor ring macro is flush with the south edge just east of the array.

Signal pins lie on M4 on the west and east edges (M6 over the macros) and on M5 on the north edge, each interface grouped in bit order. Signals route on M2 to M7. A third of the M7 tracks are kept free for the chip's SerDes routing, as vertical M7 routing blockages in bands of equal width spread evenly over the block. No M7 shape of the block lies inside a band.

The power grid has M1 and M2 rails, vertical M5 and horizontal M6 straps, vertical M7 straps in the gaps between the bands, horizontal M8 and vertical M9 straps. M6 and M8 are both horizontal, so the M7 straps join them, and their tracks count against the two thirds of M7 left to the block. The M9 straps are the block's supply pins. The macros' M4 supply pins are joined from M5 straps above them. The M8 and M9 straps are 1.8 um wide, VSS and VDD interleaved 5.4 um apart at a pitch of 10.8 um, so each rail has a sixth of both layers. The chip is taken to feed the block from bumps on a lattice of 21.6 by 50 um, VDD and VSS alternating along each row and between rows (doc/integration.rst). Static IR drop must stay within 3% of the supply on each rail at the workload's power, with 1.2 mW for each 256x64 macro and 0.8 mW for each other macro. The block is flat, so the whole 3% is its own.

``clk_main`` enters on the east edge and ``clk_ds`` on the north edge beside the grant pins. Clock wires use M5 and M6, with double spacing on the trunk.

Size
~~~~

The first estimate of about 48,000 placed cells was corrected by the first synthesis. The frozen RTL has 82,801 cells and 18,465 flip-flops at synthesis, and the frozen run's routed layout had 97,490 cells. The closure rebuild's final layout has 94,830 cells (release run, runs/release-1.0.rst). The RTL of release 1.2, with the read debt and the command register without its clock gate, has 83,058 cells and 18,472 flip-flops at synthesis, the fragmenter 12,702 of them (make synth, build/redshank_utc/synth_cells.txt). The estimate counted the logic of each unit but not the storage that the specification fixes, and every ASAP7 flip-flop has only an inverted output, so stored values cost inverters. The fragmenter (12,139 cells, 4,903 flip-flops) keeps a copy of each released allocation and of the PLOAM messages, the scheduler (10,559) the staged allocations and four frame times, the gearbox (9,041) its 32-word FIFO, and the status unit (5,896) its 16-word queue. The block is neither padded nor cut to approach the estimate, and the cell ceiling of 96,000 at synthesis stands.

Clock trees
~~~~~~~~~~~

Each tree is built from SLVT buffers of x4 to x12 drive under an x24 root, with the registers clustered by location. Each macro clock pin gets a pair of buffers of its own, so that its wire does not load a register leaf, and is aimed 30 ps ahead of the mean arrival at the registers that launch the macro's inputs. The first buffer stands beside a tree buffer within 60 um of the pin and drives a trunk net at double spacing to the second, which stands 3 um from the pin and drives it alone. The router takes a net that feeds only buffers to M5 and M6, where the tree's wires are estimated, and a net that feeds a clock pin to the signal layers, so the long wire is the trunk net and the net on the pin is short. The early clock takes most of the macros' 50 ps hold time. The builder balances a clock gate's branch against the free branches coarsely, and leaves some gated branches early at both corners. Walking each tree from its port, the first tree buffer or clock gate whose registers include one more than 70 ps (SS) or 45 ps (FF) ahead of the clock's latest register, and whose own latest register stays 5 ps ahead of it with the delay added, gets a BUFx2 in front of its clock input. The windows leave 5 ps of the skew targets below for the routed wires and the repair round. The final layout of the current release, 1.3.1, reads 70.4 ps of ``clk_main`` skew at SS and 49.0 ps at FF, with every macro clock pin ahead of the register mean (runs/release-1.3.1.rst; README, Open items). A port register that the tree clocks more than 15 ps ahead of the mean gets a delay buffer, so that every port register stays within the 30 ps that the port budgets allow. The repair round on the routed layout gives a tree load a copy of its driver where the extracted wire to it takes more than 20 ps at FF, as much as the balanced tree nets' own wires (17 ps at most) and a margin: a wire's delay does not shrink at FF as the buffers' delays do, so such a wire makes its branch the latest at FF. The project's clock report (``make clock_report``) holds every tree to the targets below, with the macros left out of the skew.

.. list-table::
   :header-rows: 1

   * - Clock
     - Skew at SS
     - Insertion at SS
     - Skew at FF
     - Insertion at FF
   * - ``clk_main``
     - 77 ps
     - 400 ps
     - 50 ps
     - 300 ps
   * - ``clk_ds``
     - 103 ps
     - 400 ps
     - 50 ps
     - 300 ps

Skew at SS is held to 8% of the period. With the setup uncertainty of 3% and the 5% OCV on the unshared part of the launch and capture trees (at most 10% of the insertion delay, 40 ps or 4% of the period at 400 ps), 85% of the period is left to the logic. Insertion at FF is about 0.7 of that at SS. Skew at FF is held to 50 ps, the smallest clock-to-output of a scan flop at FF (about 36 ps) plus one BUFx2 hold buffer (10 to 14 ps), so that a direct path from the earliest to the latest branch needs at most one hold buffer.

Setup is repaired to a margin of 20 ps after the tree is built, after global routing and in the repair round, and the final layout must keep at least 10 ps of setup slack at SS (``make check_setup_margin``, part of ``make signoff``). Two runs of the release 1.1 scripts from one commit, on two machines, ended at +10.9 and +2.6 ps at SS on the same path, a spread of 8.3 ps that follows from how one router run falls, so a layout with 10 ps keeps positive slack in a repeated run. The first rebuild of release 1.2 met a larger spread: two runs of its scripts at 7 and 8 threads routed globally with different results and read +0.8 and +24.2 ps at SS after detailed routing (runs/layout-1.2-first.rst). One source of such spread was found in the second rebuild: when the nets that a repair changed left overflow in the incremental global route, the router rerouted every net through a congested gcell until none was left, and in that rebuild it took the ``clk_main`` port net around the die. The global route stage and the repair round now reroute only the nets that a repair made or changed. With that, release 1.2's run from a fresh clone at 7 threads and the working build, whose stages from global route on ran at 8 threads, gave the same figures after the tree, at global route and after detailed routing (+21.4, +18.9 and +29.3 ps at SS; runs/release-1.2.rst), and so did release 1.2.1's fresh clone at 14 threads (runs/release-1.2.1.rst). Whether 10 ps covers runs on another machine has not been measured, so the margin is held by the check and its derivation stays open. Release 1.1's worst path ran from the ingress's skid count to the enable of the command register's clock gate, whose clock pin led the launching register by 117 ps at SS. The command register now loads through a multiplexer instead, since its enable settles late in the cycle. Release 1.2's worst setup path runs from the same skid count to the enable of the clock gate of the skid buffer's first entry (``u_ingress_parser/u_skid_first``), with +29.3 ps at SS in the flow's final figures.

Hold is signed off with 8 ps of uncertainty and no negative slack. The flow repairs hold to a margin of 5 ps after the tree is built, on estimated wires, and to 10 ps after global routing, because the frozen run lost 7 ps of hold at FF between the estimates and extraction. Each of the two passes of the repair round on the routed layout repairs hold to 8 ps, on the extracted wires with the nets that it changes estimated from the placement. Of that margin, 5 ps are left for timing at the chip level, where flat timing of a block has read 4 to 6 ps worse hold than the block alone, and 3 ps for what a pass loses to its own routing and extraction. The current release, 1.3.1, keeps +4.4 ps at FF in sign-off, at the write data of a packet buffer macro, under the 5 ps left for the chip: its second pass lost 3.6 ps to its own routing (runs/release-1.3.1.rst; README, Open items). The round reads the port budgets with both corners loaded, which puts the clock arrival that the inputs count from 1.3 ps later at FF than sign-off's one-corner timing, so input port paths keep 1.3 ps less than the round's margin. Its detailed routing runs one attempt a session: an attempt that stops on a pin without an access point (DRT-1231) removes that pin's net's wires and leaves its database to a new session.

Slew and capacitance are repaired before routing with a margin of 35%. Extraction of the frozen layout gave 1.47 times the estimated wire capacitance at the 99th percentile of sampled nets (scripts/wire_estimate.tcl, runs/closure.rst).

Verification
------------

The testbench reads the block only at its ports and compares them with the reference model's predictions for each run. Every burst produces a status report with its Alloc-ID, start, the line time of its first buffer read and of its first beat, and its beat count, so the testbench reports the read-to-output latency and the first beat against the computed start for every burst. The sustained workload runs 50G-PON mode with every queue kept full of packets of 64 to 1,518 bytes and back-to-back allocations of at least 512 beats, and prints ``FIGURE throughput_mbps``: 48 bits for every granted beat that carried burst content or a planned LDPC gap, over the granted time. Idle XGEM fill does not count. The goal is at least 49,000 Mb/s of the 49,766 of the line.

Frozen architecture figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first beat of every burst is the beat that holds its start S, with S at its lane position in that beat. The time from the first buffer read to that beat is fixed by the pipeline behind the release. An allocation is released at S - 192 lanes when S lies at lane 0 of a beat. When S lies at lane 1 or 2, the release comes one beat later, because it waits for the first beat cycle in which S - L - T is zero or negative. In 50G-PON mode the first read follows the release by 17 cycles, and in XGS-PON mode it falls in the third beat after the release. A burst that carries idle frames only reads nothing, and its report gives the release in place of the read. These figures were frozen with the RTL and must hold for every burst in every run. They assume that the fragmenter has decided the last frame of the burst before by the release, and that no descriptor write meets the burst's first descriptor read at the ring's port. Where a descriptor write comes first, the first read is one cycle later, and in XGS-PON mode a burst released while the fragmenter still works on the burst before reads later still. The first beat and the burst itself are not affected, since the read path starts at least 46 cycles ahead of the line, but the read-to-output figure then differs. The runs keep their bursts to both conditions, and how late such a first read can be is left open.

.. list-table::
   :header-rows: 1

   * - Burst
     - Lane position of S
     - 50G-PON mode
     - XGS-PON mode
   * - first beat against S
     - 0, 1 or 2
     - 0 beats
     - 0 beats
   * - first read to first beat, burst that reads the buffer
     - 0
     - 141 lanes (47 cycles)
     - 183 lanes (61 beats, 305 cycles)
   * - first read to first beat, burst that reads the buffer
     - 1 or 2
     - 138 lanes (46 cycles)
     - 180 lanes (60 beats, 300 cycles)
   * - release to first beat, burst of idle frames only
     - 0
     - 192 lanes (64 cycles)
     - 192 lanes (64 beats, 320 cycles)
   * - release to first beat, burst of idle frames only
     - 1 or 2
     - 189 lanes (63 cycles)
     - 189 lanes (63 beats, 315 cycles)

The testbench takes the mode of a burst from the line at its first beat, and whether it reads the buffer from the reference model's report. It fails a run on any other figure. A burst whose report is dropped because the status stream is stalled, or that a reset cuts short, has its first beat checked but no latency, because the report is the only view of the read time at the ports.

One more figure was frozen from the RTL after it, for the descriptor write: a one-beat packet offered to a quiet ingress is taken in the cycle in which it is offered, and it is eligible for the first burst released in a later cycle, even the next cycle, in both modes (interface specification, section Packet rates). The reference model applies it, and the ``xgs_basic`` and ``small_packets`` runs offer such a packet in the cycle before a release, which must carry it and report its words in the DBRu, and another in the cycle of a release, which must not.
