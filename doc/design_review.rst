Design review
=============

The plan was read against the requirements, with each case worked through step by step, before the RTL was written. Each row gives the failing case, its severity, the fix that the plan and the interface specification now carry, and the testbench run (``+test=NAME``) or flow run that covers it. Every run named here passes, as the run records of the bench show. The read debt of release 1.2 had a review of its own, in the section Read debt below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One 32-bit word a cycle carries 33.2 Gb/s, so a 50G-PON codeword of 456 data words in 360 beats starves the gearbox.
     - serious
     - The packer-to-gearbox stream is two words a cycle with a count.
     - ``workload``: throughput at least 49,000 Mb/s, every beat equal to the model's
   * - R2
     - Nothing stalls the XGS-PON stream while 32 parity bytes go out, and codewords 2 and 3 start at byte offsets 2 and 4.
     - serious
     - The gearbox leaves 8 words after every 54 data words and after the shortened block, at any offset.
     - ``xgs_basic``: four full codewords and a shortened one
   * - R3
     - ``rst_ds_n`` alone clears a write pointer from 40 to 0 at once, five Gray bits, so the reader can see a false count and stage a stale record.
     - serious
     - Four-phase reset handshake; a pointer moves only one Gray step while the far side samples it.
     - ``resets``: each reset at its minimum length in each cycle of a transfer
   * - R4
     - The shipped macro models OR a write into the old word, so a wrapped window reads two packets merged.
     - serious
     - The project's overwrite models of all three shapes are the macros' models.
     - ``workload``: each of four queues passes about 24 KB through a 4 KB buffer window, about six wraps. ``short_packets``: four queues each take 240 packets per mode through a 64-descriptor ring window, about 3.8 wraps in each mode, with each batch freed by credits before the next
   * - R5
     - A throughput figure that counts every granted beat reads full rate with empty queues.
     - serious
     - Idle XGEM fill does not count; queues are kept full.
     - ``workload``
   * - R6
     - The back-to-back bound ceil(L / depth) in beats ignored the compare register.
     - serious
     - ceil(L / (depth - 1)) cycles, L given per mode.
     - ``backtoback``: the shortest spacing and one beat less, both modes
   * - R7
     - A whole-cycle start misplaces two XGS-PON starts in three by up to 3.2 ns.
     - serious
     - Line time counts lanes and the gearbox opens a burst at its lane.
     - ``xgs_basic``, ``g50_basic``: starts at lanes 0, 1 and 2 of a beat
   * - R8
     - The read stages load at edges n to n+4, four cycles, not five.
     - minor
     - Read latency four cycles.
     - every run's read-to-output figure
   * - R9
     - A packet larger than its window, a bad queue or a zero window stops the ingress.
     - serious
     - Such packets are dropped up to ``ing_tlast`` with an error event; every window is nonzero after reset.
     - ``errors``
   * - R10
     - With 2.5 frames of equalization delay about 20 allocations wait, and a record staged after the next sync lands a frame late.
     - serious
     - The record carries its frame number; the block keeps 16 frame times.
     - ``frames``
   * - R11
     - A greater-or-equal compare releases a start beyond the 24-bit wrap 29 us early.
     - serious
     - Modular signed compare; late records dropped; the line time can be preset.
     - ``wrap``, ``errors``
   * - R12
     - A configuration write reaches an allocation part-way through the pipeline.
     - serious
     - Copies at staging and release; a mode change is refused unless empty.
     - ``config``
   * - R13
     - A burst enable with a synchronous reset stays on with the clock stopped and toggles in shift.
     - serious
     - Non-scan flop with asynchronous set from ``rst_main_n`` and ``scan_mode``.
     - ``laser``, the scan shift simulation
   * - R14
     - A reset flag leads the pointer clear by one period, equal to the crossing bound.
     - minor
     - Covered by the handshake of R3.
     - ``resets``
   * - R15
     - Four lanes, two channels and a west strip do not fit in half the core.
     - serious
     - Array flush with the west edge, ingress logic in the band between the rows, density reported by region.
     - floorplan check on the placed frozen netlist: west band 49.2%, channels 46.8% and 49.0%, east 49.4%, no miss (runs/rtl-freeze.rst)
   * - R16
     - M6 and M8 are both horizontal, so M8 straps never meet M6 without M7 straps.
     - serious
     - Vertical M7 straps between the reserved bands.
     - whole sign-off run of the frozen layout (runs/signoff-frozen.rst): the grid check passes, VSS drops within 3% and VDD 3.76%, an open item; the floorplan check on the final layout finds no block shape in the M7 bands
   * - R17
     - The north pins sat over lane 3, far from the grant queue.
     - minor
     - Grant pins and ``clk_ds`` over the grant queue macro.
     - floorplan check on the placed frozen netlist: every interface on its edge, grant pins over the grant queue macro from x 98.60 to 104.84 um, no miss
   * - R18
     - The RS encoder and the macro hold buffers exceed their cell budgets.
     - minor
     - Encoder budget 9,000 cells; total about 45,000 at synthesis.
     - cell count per unit at each synthesis (runs/synthesis-depth.rst): the encoder is 7,698 cells, within its budget, but the frozen netlist is 82,801 cells against about 45,000, an open item
   * - C1
     - Records held at the grant port by back-pressure across a sync, or waiting four frames, are tied to the wrong frame.
     - serious
     - The record carries its frame number and ``phy_frame_num`` names each sync; 16 frame times are kept.
     - ``frames``: records held for several frames
   * - C2
     - A 50G-PON burst that starts inside a beat leaves the PHY unable to find the first data lane, and gaps counted in beats misplace the codeword.
     - serious
     - ``phy_first_lane`` and ``phy_last_lane``; code blocks and gaps counted in lanes from the region's first lane.
     - ``g50_basic``: starts at lanes 0, 1 and 2
   * - C3
     - A queue that is only full for now drops a valid packet, because the queue manager cannot see freed space.
     - serious
     - Credit records report every freed packet; the drop rule stays as protection.
     - ``workload``: queues kept full from the credits with no drop
   * - C4
     - After a mode change the line time rate changes, so saved frame times give starts up to 50 us late.
     - serious
     - A mode change or a preset invalidates the frame times and takes effect at the next sync.
     - ``config``, ``wrap``
   * - C5
     - The XGS-PON beat phase is not tied to the frame sync, so every burst can be up to four cycles off.
     - serious
     - The beat phase restarts at each sync, and ``phy_valid`` carries it to the PHY.
     - every XGS-PON run: ``phy_valid`` checked in every cycle against the phase taken from each sync
   * - C6
     - With ``scan_en`` low for a capture clock, a shifted pattern can turn the laser on.
     - serious
     - ``scan_mode``, high through shift and capture, holds the burst enable off.
     - ``laser``: ``scan_mode`` raised mid-burst; scan shift simulation
   * - C7
     - The area reduction cut the status queue from 64 to 16 words, so a stalled status stream fills it after three burst reports, while replies and credits are still due.
     - minor
     - A command waits for room for its reply, credits are summed per queue until they can be posted, and only burst reports and error events are dropped, counted in STATUS_DROPS.
     - ``config``: the stream held low for 1,700 cycles with 36 register reads, bursts and credits due, then STATUS_DROPS read and cleared
   * - C8
     - In 50G-PON mode a run of packets shorter than 45 bytes is fetched more slowly than the line sends it. The fragment decisions are already made, so the burst gets zero lanes and overruns its grant with the laser on, instead of idle XGEM fill.
     - serious
     - Fixed in release 1.2. In 50G-PON mode the fragmenter keeps a read debt and sends idle XGEM fill for the read path's shortfall ahead of the next data frame (interface specification, sections XGEM frames and Packet rates; plan, section Read path budget). Until then the queue manager had to keep such packets out of 50G-PON queues.
     - ``short_packets``: the 120 packets of 44 bytes that overran in release 1.1 (1,652 beats against a 1,604-beat grant) now end on the grant, with 116 whole packets and a fragment, and bursts of 1-byte packets, random sizes from 1 to 128 bytes and sizes 53 to 60 keep the line in both modes; ``FIGURE small_packet_fill_percent`` 23 and ``FIGURE smallest_packet_fill_percent`` 80
   * - C9
     - Gated clock branches sit a buffer level apart, and the builder's BUFx24 tree spread ``clk_main`` over 102 ps at SS and 75 ps at FF, so short paths between gated registers missed hold by 4.65 ps at FF.
     - serious
     - SLVT tree buffers of x4 to x12 under an x24 root, skew and insertion targets per clock in the plan, hold repaired to 10 ps at global route and 5 ps on extracted wires.
     - runs/closure.rst, sign-off of the repair round's layout: hold +2.9 ps at FF and +22.9 ps at SS in both modes; skew 74.0 ps at SS and 54.4 ps at FF, the FF target missed because one latency buffer drove the ingress parser's lane clock gates and the packet buffer's first capture gates over 43 and 66 um of wire. runs/closure.rst, register skew at FF and the repair round's routing: the round gives such a load a copy of its driver and runs twice; the working build's final stage reads skew 62.5 ps at SS and 42.5 ps at FF, hold +5.0 ps at FF. runs/closure-fresh-clone.rst: the fresh-clone run of the same scripts gives SIGNOFF PASS, skew 62.5 ps at SS and 42.4 ps at FF, hold +5.0 ps at FF. runs/release-1.1.rst: release 1.1 repeats that layout, with the same figures; the largest clock tree wire left at FF is 18.0 ps (``make clock_wires``)
   * - C10
     - A macro clock pin hung on a register leaf loads it with up to 53 um of wire, and the leaf's registers see a 77 ps clock edge at TT.
     - serious
     - Each macro clock pin has a buffer of its own beside a tree buffer, aimed in two passes.
     - runs/closure.rst, sign-off of the repair round's layout: clock slew 52.2 ps at worst at TT, no pin over 60 ps, after the round moved 14 distant leaf buffers
   * - C11
     - Long nets with small drivers extract at up to 2.9 times their estimated wire capacitance, and their slew reaches 580 ps against 320 ps.
     - serious
     - Slew and capacitance repaired with 35% margin before routing (the 99th percentile of the extracted-to-estimated ratio is 1.47), and again on extracted wires in the repair round.
     - runs/closure.rst, sign-off of the repair round's layout: no pin over 320 ps at any corner, worst 298.9 ps at SS
   * - C12
     - A clock trunk rule that doubles the M6 width breaks M6.W.3.
     - minor
     - The trunk rule doubles the spacing only.
     - runs/closure.rst: no DRC marker beyond a stock block's in the routed rebuild and after the repair round
   * - C13
     - M8 and M9 straps of 1.6 um every 21.6 um, and five VDD feed columns against six for VSS, let VDD drop 3.76%.
     - serious
     - 1.8 um straps every 10.8 um on both layers and a bump lattice that alternates the rails, at the same bump density.
     - runs/closure.rst: VDD 2.77%, VSS 1.86% after the repair round
   * - C14
     - A port register 31.2 ps from the mean clock arrival breaks the 30 ps of the port budgets.
     - minor
     - Port registers more than 15 ps early get a delay buffer in the tree stage.
     - runs/closure.rst: worst 29.8 ps at SS in the project's clock report after the repair round; sign-off's port skew passes at every corner
   * - C15
     - The repair round's detailed router stops on a register pin without an access point (DRT-1231).
     - serious
     - Legalized cells keep one site clear, a layout that needs no repair is not routed again, and each routing attempt of the round runs in a session of its own: one stopped on a pin without an access point removes that pin's net's wires and leaves its database to the next. The round added, moved or resized no cell within 3 um of the pin where the release run stopped; why the router found no access point there is not settled.
     - runs/closure.rst: trial on the frozen layout stopped twice; the round on the rebuilt layout routed its 40 nets to no violation without meeting DRT-1231. runs/release-1.0.rst: the release run met DRT-1231 at a scan enable pin of the message queue, and its retry in the same session left 77 violations of the router's check. runs/closure.rst, register skew at FF and the repair round's routing: on a copy of the release run's routed layout the first attempt stopped on the same pin and the second, in a new session, routed to 0 violations. runs/closure-fresh-clone.rst: the fresh-clone run stopped on the same pin in its first attempt and routed to 0 violations in the second, and the second pass routed clean. runs/release-1.1.rst: release 1.1 met DRT-1231 at the same pin and routed the same way, to 0 violations
   * - C16
     - Stages read the constraints before the parasitics, so port budgets counted from a mean clock arrival 55 ps early.
     - minor
     - setup_timing loads the parasitics before the constraints in every stage.
     - runs/closure.rst: sign-off's port skew and the flow's port timing agree in the routed rebuild and after the repair round

Read debt
---------

The read debt of release 1.2 (interface specification, sections XGEM frames and Packet rates; plan, section Read path budget) was reviewed against the requirements and the plan alone, with each case worked by hand. The rows D1 to D11 come from that review, and D12 to D14 from writing the ``short_packets`` run. The sections named are those of ``short_packets`` unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The sustained workload gave no packet sizes, and the debt sends fill for every run of packets under 57 bytes (53 to 56 bytes would read about 48,500 Mb/s), so the throughput goal depended on a choice the plan did not state.
     - ambiguity
     - The plan states the workload's sizes, 64 to 1,518 bytes.
     - ``workload``: 49,721 Mb/s, five bursts carrying fill after short resumed fragments
   * - D2
     - The claim that the debt left uncovered is absorbed ahead of the line was not derived, and the plan's "at most 3 lanes after each frame" read wrongly, since d is up to 27 right after a short frame.
     - ambiguity
     - The plan says the uncovered debt before a data frame is at most 3 lanes and that the first data frame is read at least 46 cycles before the first beat, with the first payload word due at least 7 words later.
     - tight-start section: 1-word preamble, no PLOAMu or DBRu, S at lane 2, a fragment resumed at word 7 with two payload words and two reads, then 1, 53, 53, 53 and 1 bytes, with one-beat packets written to another queue every second cycle after the first read
   * - D3
     - "The fragment decisions of a burst are made at its release" contradicted the loop of one decision per frame.
     - ambiguity
     - The specification lists what is fixed at release (eligible packets, X, DBRu, copies) and that frames are decided in turn, independent of timing.
     - every section: each burst equal to the model's at every beat
   * - D4
     - The plan said packets of 45 to 56 bytes kept the line before the debt. That held only on average over a code block with buffering the design does not have.
     - editorial
     - The claim is removed; the plan says only that the debt ignores the LDPC gaps and the buffering, so some fill is not strictly needed.
     - none needed
   * - D5
     - The table of fill gave row "44" for 41 to 44 bytes and 9.0% for 49 to 52 bytes (9.1% exactly), and the fill does not fall steadily with size.
     - editorial
     - The rows are corrected, and the text gives 29 to 32 bytes (5 idle words) against 33 to 36 bytes (6).
     - 32- and 36-byte section: 5 idle words after each 32-byte frame and 6 after each 36-byte frame
   * - D6
     - The plan's example for the debt's width (28 lanes) cannot occur; the largest debt is 27 lanes.
     - editorial
     - The plan gives 27 lanes, from three 53-byte frames and a 1-byte frame.
     - largest-debt section: 53, 53, 53 and 1 bytes, then a 14-word idle frame (PLI 48)
   * - D7
     - The plan left out the clip of the idle frame to X and gave the loop as a lower bound.
     - editorial
     - The plan's text follows the specification: min(ceil(d / 2), X) words, at most 9 + k cycles.
     - none needed
   * - D8
     - A debt idle frame that leaves X at 1 or 2 ends the burst with a pad word or a 2-word idle frame, so a packet that the burst never sends changes its last frames.
     - editorial
     - The specification names the case.
     - X = 16 with two packets (data, idle 12, pad) and with one (data, idle 13), X = 17 with two (data, idle 12, idle of PLI 0)
   * - D9
     - In XGS-PON mode the 3-word frame has no margin: 10 line cycles against a loop of 10.
     - editorial
     - The plan shows the comparison and that one more loop cycle would need fill in XGS-PON mode too.
     - XGS-PON section: 72 one-byte frames over five code blocks, with one-beat traffic to another queue, ending on the grant
   * - D10
     - The burst report counts frames in 14 bits, and an XGS-PON grant of 65,535 words of 1-byte packets holds about 19,025 frames. The specification says neither wrap nor saturate.
     - ambiguity
     - The case cannot arise. An allocation's packets are the descriptors in its queue's ring window at release, at most 256, so it carries at most 528 frames (256 data frames, an idle frame of the debt ahead of each and 16 closing idle frames). The interface specification, section XGEM frames, states the bound. It is derived from the specification's limits and was not run.
     - not needed
   * - D11
     - The plan did not say how the change lands after the RTL freeze.
     - ambiguity
     - The layout is rebuilt from the changed RTL and held to release 1.1's abstract and pin list (handoff/README.rst); the release 1.2 record gives the reason and the figures.
     - sign-off ``rebuilt``
   * - D12
     - An XGS-PON burst released while the fragmenter still decides the frames of the burst before reads its first word later than the frozen figure (162 or 165 lanes before its first beat against 183, in a variant of the run with bursts closer together).
     - minor
     - The plan states the condition under which the frozen figures hold. The burst and its first beat are not affected. How late the read can be is open.
     - the run keeps XGS-PON bursts 66 beats apart
   * - D13
     - A descriptor write that takes the ring's port at a burst's first descriptor read delays that read by one cycle (138 lanes against 141).
     - minor
     - As D12, stated in the plan; the first beat is not affected.
     - the run offers one-beat traffic only after each burst's first read
   * - D14
     - A command beat with a bad ``ing_tkeep`` is taken and dropped while an earlier command waits for room for its reply, where the specification has the ingress wait behind that command.
     - minor (design)
     - Fixed in release 1.3 with row F5.
     - ``config``, as row F5

Faults seen at the ports
------------------------

These faults of release 1.2.1 were found by driving its ports against the interface specification. Each row names the rule, the fix in release 1.3, and the bench section that fails on the release 1.2.1 RTL and passes on release 1.3. Release 1.3.1 has release 1.3's RTL and a new clock tree stage, and its sign-off run passed the same bench (runs/release-1.3.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An allocation discarded with error event 5 (grant too small) was treated as a burst. Its would-be end was taken as the end of the burst before, so a later allocation got error event 7, and it held its staging entry until its would-be start, so a record waiting for the entry became late.
     - major
     - The scheduler decides the grant size at staging. A too-small allocation frees its entry at its release and is not the burst before. One that would also overlap the burst before gets error event 7, since the overlap is checked first.
     - ``errors``, small-grant section: both cases in XGS-PON mode and the entry case in 50G-PON mode
   * - F2
     - A record that fell due while it was still in the staging pipeline passed the late check and was released up to one beat late in 50G-PON mode, so its burst report gave 186 lanes from release to first beat against the frozen 189.
     - major
     - The late check measures from the line time of the cycle that the table's compare cannot see. A record is released exactly in its beat or discarded with error event 4.
     - ``errors``, late-record section: handshakes swept across the boundary in both modes, every report held to the rule's release beat
   * - F3
     - A LINE_TIME preset past staged starts released those allocations at once, and the gearbox sent bursts whose first beat did not hold their start.
     - major
     - A LINE_TIME write is refused with status 2 while the grant queue, the staging table or the burst pipeline holds an allocation, as a mode change is.
     - ``wrap``, preset section: writes refused with an allocation queued, staged, released and on the line, and accepted with the pipeline empty
   * - F4
     - A packet of 16,381 to 16,383 bytes added nothing to its queue's written count, since ceil(bytes / 4) = 4,096 was held in 12 bits, so every later DBRu was 4,096 words short.
     - major
     - The count is 13 bits. No other count of a packet's or a frame's words is held in 12 bits.
     - ``frames``, long-packet section: packets of 16,380 to 16,383 bytes, each followed by two DBRu allocations
   * - F5
     - A command beat with a bad ``ing_tkeep``, a data packet or a packet to a bad queue was taken past a command that waited for room for its reply, so error events were dropped and a DBRu counted a packet that the specification holds back (row D14).
     - minor
     - The first beat of every packet and every bad command beat wait until each earlier command has posted its reply.
     - ``config``, command-wait sections: bad command beats behind 9 to 12 waiting reads, a data packet with a DBRu allocation and packets to queues 8 to 14 behind a waiting read

Reset cases
-----------

Each reset case of the specification is covered by a section of a testbench run. The testbench asserts at every cycle that no port takes a transfer while the logic behind it is in reset (``ing_tready``, ``sts_tvalid`` and ``gnt_ready`` low), that ``phy_burst_en`` falls at once, and that no control output is unknown, and it compares every beat, burst enable and status record with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Case
     - Run and section
     - What is checked
   * - ``rst_ds_n`` alone
     - ``resets``, first section
     - eight allocations staged and four queued survive or are discarded as specified, the record offered two ``clk_ds`` cycles after the release is taken
   * - ``rst_main_n`` alone
     - ``resets``, second section
     - a burst in flight is cut, staged and queued allocations and held packets are cleared, a record moving during the reset is discarded
   * - each reset in mid-traffic
     - ``resets``, first and second sections, and the sections that start a reset in each cycle of a transfer
     - as above, with the grant port moving records; ``resets``, last section: ``rst_main_n`` falls 0, 2, 4 and 5 cycles into a packet of eight beats at a quiet ingress, the packet is lost with the beats of the three cycles from the fall, and the 5, 3, 1 and no beats offered after the reset go out as a new packet; ``resets``, last section: a burst report waits on a stalled status stream, the stream takes 1, 2 and 4 of its words, and ``rst_main_n`` falls, after which the report is cut and the next record, a register reply, comes whole
   * - an access in the first cycle after each reset ends
     - ``resets``: after ``rst_main_n`` alone (register read and packet), after ``rst_ds_n`` alone (record), and in every iteration of the last section (register read and a record offered from the cycle the pin rises)
     - ``ing_tready`` low in the first cycle and high in the second cycle after the main reset, the reply, the record taken once ``gnt_ready`` rises and ended by error event 3
   * - each reset at its minimum length, alone
     - ``resets``: minimum-length section (``rst_ds_n`` for 12 ``clk_ds`` cycles, ``rst_main_n`` for 16 ``clk_main`` cycles), and the transfer sections
     - the block clears what the specification lists and works normally afterwards
   * - both resets together at their minimum length
     - ``resets``: minimum-length section and the last section; ``small_packets`` powers on with both at their minimum
     - as above
   * - from a random start state
     - every run at power-on: the RTL bench starts from random values (Verilator, unique X initialization), and the sign-off gate simulation runs every run on the synthesized and final netlists from three random starts and from all ones
     - every output judged from cycle 2 on; ``small_packets`` does this with both resets at their minimum, the other runs with 20 ``clk_main`` and 15 ``clk_ds`` cycles
   * - ``rst_ds_n`` in each cycle of a transfer between the clocks
     - ``resets``: a record offered, with ``rst_ds_n`` falling in each of 20 ``clk_ds`` cycles from the offer
     - the record either crosses or is discarded, as the crossing allows
   * - ``rst_main_n`` alone in each cycle of a transfer
     - ``resets``: ``clk_main`` cycles -2 to 19 from the record's write edge
     - as above; cycles 0 to 2 joined the run once the model's fault there was fixed (runs/bench-mutants.rst, section Reset offsets of the model)
   * - both resets in each cycle of a transfer
     - ``resets``: ``clk_main`` cycles -2 to 19 from the record's write edge
     - as above
