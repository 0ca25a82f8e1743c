Integration notes
=================

Redshank-UTC is handed to the chip as one flat hard block, ``redshank_utc``, on ASAP7. You place it as a macro from its abstract LEF, connect its signal pins on three edges and its supply straps on M9, route the chip's SerDes wires over it in the reserved M7 bands, and time its ports with the Liberty model of each corner. The README gives the block's sign-off state, and the limitations at the end apply to every view.

Every figure in these notes comes from the release run of version 1.3.1 (runs/release-1.3.1.rst), one ``make signoff`` from a fresh clone of the release commit with an empty build folder, whose sign-off run gave SIGNOFF PASS with 30 checks, whose ``make views`` made the views and whose ``make check_views`` checked them. The model table comes from ``python3 scripts/model_summary.py build/redshank_utc/views`` on that run's views. A new layout changes them all.

Changes from release 1.2.1
--------------------------

Release 1.3 fixed five faults of release 1.2.1 in the RTL (design review, section Faults seen at the ports). Release 1.3.1 has release 1.3's RTL with a new clock tree stage, which meets the plan's skew targets and clocks every macro ahead of its registers. Its layout was built again from synthesis, with release 1.1's outline, pins, M7 bands and supply straps. Release 1.3's views are superseded; use release 1.3.1's.

- Pins and outline: none. The abstract LEF and the pin list are byte-identical to release 1.1's, which sign-off's ``rebuilt`` check compares with the copies in handoff/.
- Behaviour at the ports:

  - A LINE_TIME write is refused with status 2 while the block holds an allocation, as a mode change is, so write the line time only while no allocation is queued, staged or in flight (interface specification, Configuration).
  - A grant too small for its burst (error event 5) frees its staging entry at its release and is not the burst before, so the allocation after it is sent.
  - A record is released exactly in the beat that the release rule gives, or discarded with error event 4. The interface specification (Allocation records) gives how long before its release a record must pass the grant port.
  - A packet of 16,381 to 16,383 bytes counts 4,096 words in the DBRu.
  - While a command waits for room for its reply, the ingress starts no packet other than a command and drops no command beat, so ``ing_tready`` can stay low longer while the status stream is stalled.

- Timing models: every value moved with the new layout (Port timing), so re-time the block's ports with this release's models.
- Clocks: the insertion delay and skew changed with the new tree (Clocks).
- Release 1.2 fixed release 1.1's short-packet fault (Known limitations), and release 1.2.1 raised the repair round's hold margin. Neither changed the pins or the outline.

Views
-----

``make views`` writes every view from the final database into ``build/redshank_utc/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``redshank_utc.gds``
     - the layout, a link to the GDS that the final stage streams
   * - ``redshank_utc.lef``
     - abstract with the size, the signal pins, the VDD and VSS straps on M9, and every layer blocked over the block except M7 inside the reserved bands
   * - ``redshank_utc.v``
     - netlist without the tap, filler and decap cells
   * - ``redshank_utc_{slow,typical,fast}.spef``
     - parasitics, the same extraction in all three files because the kit has one set of extraction rules
   * - ``redshank_utc_{slow,typical,fast}.lib``
     - timing model of the functional mode at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
   * - ``redshank_utc_func.sdc``, ``redshank_utc_shift.sdc``
     - the block's constraints of each mode, with the crossings written in place
   * - ``redshank_utc.pins``
     - pin order, with the name, edge, layer and centre of each pin, along each edge from its south or west end
   * - ``view_{slow,typical,fast}.sdc``
     - the constraints that each model was written from

In the release run ``make views`` wrote the netlist, LEF, SPEF, SDC and pin order and the SS, TT and FF models, each model in a session of its own, in about 7 minutes.

Outline and M7 bands
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die (LEF size)
     - 238.032 x 150.120 um
   * - core
     - 233.71 x 145.80 um, 2.16 um inside the die on every side
   * - signal layers
     - M2 to M7
   * - power layers
     - M8 horizontal and M9 vertical straps, blocked over the whole block

A third of the M7 tracks over the block is kept for the chip's SerDes routing, as four vertical bands over the full height. The block draws no M7 shape inside a band, and the LEF blocks M7 only in the five strips between them.

.. list-table:: Reserved M7 bands, x from the die's west edge
   :header-rows: 1

   * - Band
     - From (um)
     - To (um)
   * - 1
     - 19.824
     - 39.664
   * - 2
     - 79.280
     - 99.120
   * - 3
     - 138.800
     - 158.640
   * - 4
     - 198.320
     - 218.160

The bands add up to 79.36 um of the 238.03 um width.

Pins
----

Every interface is grouped in bit order, at a pitch of 0.144 um on M4 and 0.096 um on M5. The pin order file gives each pin's centre.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, in order from the south or west end
     - Span (um)
   * - west
     - M4
     - ``ing_tdata[0:63]``, ``ing_tkeep``, ``ing_tlast``, ``ing_tdest``, ``ing_tuser``, ``ing_tvalid``, ``ing_tready``
     - y 62.700 to 76.236
   * - west
     - M4
     - ``sts_tdata[0:31]``, ``sts_tlast``, ``sts_tvalid``, ``sts_tready``
     - y 77.388 to 82.284
   * - west
     - M4
     - ``rst_main_n``, ``scan_en``, ``scan_mode``, ``scan_in[0:8]``, ``scan_out[0:8]``
     - y 83.436 to 86.316
   * - north
     - M5
     - ``rst_ds_n``, ``gnt_data[0:63]``, ``gnt_valid``, ``gnt_ready``, then ``clk_ds``
     - x 98.508 to 105.420
   * - east
     - M4
     - ``phy_data[0:47]``, ``phy_valid``, ``phy_first``, ``phy_first_lane``, ``phy_last``, ``phy_last_lane``, ``phy_burst_en``, ``clk_main``, ``phy_frame_sync``, ``phy_frame_num``
     - y 70.620 to 79.404

The south edge has no pins.

Supplies and power
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pins
   * - VDD
     - 21 vertical M9 straps of 1.8 um, centred from x = 9.56 um to 225.56 um at a pitch of 10.8 um, over the height of the core
   * - VSS
     - 22 vertical M9 straps of 1.8 um, centred from x = 4.16 um to 230.96 um at a pitch of 10.8 um, over the same height

The IR figure assumes that the chip feeds the block from 16 um bumps on a lattice of 21.6 um by 50 um, VDD and VSS alternating along each row and between rows, each bump over one strap of its rail. There are three rows, at y = 25, 75 and 125 um, each bump fed at its centre and 8 um above and below. VDD has 16 bumps and VSS 17 (scripts/bump_map.py prints them). That is one bump of each rail per 2,160 um2, the density that the frozen run assumed for the chip's micro-bump array, with the rails now fed alike.

.. list-table:: Sign-off figures of the release run (runs/release-1.3.1.rst)
   :header-rows: 1

   * - Figure
     - Value
   * - power on the sustained 50G-PON workload
     - 62.1 mW (62.2 mW in release 1.3, 61.9 mW in release 1.2.1)
   * - static drop on VDD
     - 1.92% (13.5 mV) at (101.72, 134.04) um, on the grant queue macro
   * - static drop on VSS
     - 1.86% (13 mV) at (101.72, 134.04) um, on the grant queue macro

The block takes the whole 3% of the specification for itself, so the chip's own drop adds to these figures.

Clocks
------

Both clocks enter at one pin each and are asynchronous to each other. Every port register is clocked from the pin's tree. In the chip, drive each clock pin from your tree, and balance the launching and capturing registers outside against the insertion delay below.

.. list-table:: Insertion delay, with the 5% OCV of sign-off (the final stage's clock report in the release run)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Range (ps)
     - Mean (ps)
     - Skew (ps)
     - Port registers, worst from the mean (ps)
   * - ``clk_main``
     - SS
     - 18,240
     - 303.4 to 373.8
     - 332.0
     - 70.4
     - 19.0 (216 registers)
   * - ``clk_main``
     - FF
     - 18,240
     - 198.5 to 247.4
     - 216.9
     - 49.0
     - 17.9
   * - ``clk_ds``
     - SS
     - 237
     - 143.5 to 165.9
     - 155.8
     - 22.4
     - 12.1 (69 registers)
   * - ``clk_ds``
     - FF
     - 237
     - 95.2 to 108.9
     - 101.4
     - 13.7
     - 7.5

The macros' clock pins are left out of these rows. They are clocked ahead of the registers on purpose: the ``clk_main`` macros from 5.7 ps (the descriptor ring) to 54.4 ps (``u_packet_buffer/u_upper_lane0``) ahead of the mean at SS and from 11.3 to 39.7 ps at FF, and the grant queue's write clock 34.8 ps ahead of the ``clk_ds`` mean at SS. Both clocks meet the plan's skew targets of 77 ps (``clk_main``) and 103 ps (``clk_ds``) at SS and 50 ps at FF. The clock report does not cover TT.

Port timing
-----------

Every input is registered at the port, and every output comes straight from a flip-flop. The block's sign-off holds its inside share of each port path against these budgets, counted from the mean clock arrival at its registers, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside share
   * - ingress and status (west)
     - ``clk_main``
     - 340 ps
   * - grants (north)
     - ``clk_ds``
     - 580 ps
   * - PHY (east)
     - ``clk_main``
     - 480 ps
   * - scan (west), in ``shift``
     - 100 MHz on both clock pins
     - 4.0 ns

In the model the same paths are counted from the clock edge at the block's pin. The table gives the worst setup and hold value of each group's inputs and the range of its clock-to-output delays at 5 fF, without derates.

.. list-table:: Port registers in the models (ps, from the clock pin)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - west inputs, setup / hold
     - 127.2 / 172.9
     - 59.4 / 151.7
     - 24.5 / 144.6
   * - west outputs, clock to output
     - 403.6 to 481.6
     - 311.7 to 362.3
     - 261.6 to 298.3
   * - north inputs, setup / hold
     - 70.4 / 46.0
     - 33.8 / 49.9
     - 14.3 / 53.3
   * - ``gnt_ready``, clock to output
     - 285.7 to 290.9
     - 211.9 to 213.0
     - 170.1 to 170.5
   * - east inputs, setup / hold
     - -133.6 / 179.9
     - -120.8 / 153.4
     - -115.7 / 144.4
   * - east outputs, clock to output
     - 376.6 to 407.3
     - 288.8 to 311.8
     - 239.9 to 261.2
   * - ``scan_in``, setup / hold
     - 10.2 / 187.1
     - -5.0 / 158.3
     - -13.2 / 145.2
   * - ``scan_out``, clock to output
     - 338.9 to 636.9
     - 250.1 to 479.6
     - 200.8 to 391.0

Against release 1.3's model (the same script on its views, as these notes gave it), ``scan_in`` setup moved most, by 28.4 ps at SS, then the east input setup by 9.6 ps and ``gnt_ready`` by up to 7.5 ps; every other value moved by at most 4.2 ps. Re-time the ports with this release's models.

Note the hold values. Because the registers see the clock 120 to 370 ps after the pin, an input must stay stable for up to 188 ps (SS) after the clock edge at the pin, so your clock to the launching registers outside must be delayed by about the block's insertion delay.

Using the timing abstract
-------------------------

Read the model of each corner with the cell libraries of that corner, instantiate ``redshank_utc`` and let the chip's tree propagate the clocks to its clock pins. Drive the inputs and load the outputs as they are in the chip. Each model holds, for the functional mode:

- a setup and a hold value at every data input, each a single number taken at the input slew that the ``BUFx4_ASAP7_75t_L`` of the block's constraints gives at that pin, with the pin's capacitance
- a clock-to-output table over the output load for every output
- the insertion delay of each clock pin

The arcs are the block's nominal timing. ``write_timing_model`` leaves out the timing derates, and it writes the latest clock-to-output only. So do not derate the model's arcs, and count a port path as met when its slack with the model is at least the margin of its corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup margin
     - Hold margin
   * - SS
     - 40 ps
     - 65 ps
   * - TT
     - 30 ps
     - 50 ps
   * - FF
     - 25 ps
     - 40 ps

The setup margin is what the block's 5% OCV takes from a port path, 5% of the clock insertion delay and of the inside data path together. In the release run it is largest at ``sts_tready`` at SS and TT (34.1 ps and 25.2 ps) and at ``scan_out[0]`` at FF (19.8 ps). The hold margin adds, at the outputs, the distance between the latest clock-to-output, which the model holds, and the earliest, which hold needs. It is largest at ``scan_out[6]`` (57.1 ps at SS, 41.8 ps at TT and 33.4 ps at FF). Each margin is that figure rounded up to 5 ps. ``make check_views`` holds the model to both margins against the layout with its derates, so a new layout that needs more fails the check until these figures are updated.

The model itself must agree with the layout without derates within 6 ps at every compared port, in setup at every port and in hold at the inputs. The tolerance follows from what the model simplifies. The interpolation of the output tables between their load points costs less than 1 ps. Each input's net from the pin to its first buffer is kept as one capacitance, so a driver's delay into it is taken without the net's resistance, and setup and hold move in opposite directions by about that net's RC delay. The grant inputs have the longest such nets, about 9 fF across the grant queue macro, and moved by up to 5.2 ps at SS in the frozen layout. In the release run the check found at most 1.41 ps at SS, 1.32 ps at TT and 1.04 ps at FF, all at ``gnt_data[27]`` (hold, falling), over 898 slacks at each corner, and it passed in 213 s (release 1.3: 3.94 ps at SS, at ``gnt_data[0]``).

These ports are not in the comparison, for the reason given:

.. list-table::
   :header-rows: 1

   * - Port
     - Reason
   * - ``clk_main``, ``clk_ds``
     - the clocks of the arcs
   * - ``rst_main_n``, ``rst_ds_n``
     - asynchronous, timed in the block only by ``set_max_delay -ignore_clock_latency`` of 964.5 ps to the reset synchronizers and the burst enable's set, which no Liberty arc carries, so time them in the chip as asynchronous resets
   * - ``scan_en``, ``scan_mode``
     - held at 0 in the functional mode, the only mode of the model

Resets
------

``rst_main_n`` and ``rst_ds_n`` are active low and asynchronous at the pins, and each goes to a two-flop synchronizer in its own domain. Either may be applied alone, in any order. Each must stay low for at least 12 cycles of ``clk_main`` and 12 of ``clk_ds``, so both clocks must run during a reset. ``phy_burst_en`` falls at once, without a clock, while ``rst_main_n`` is low or ``scan_mode`` is high. ``ing_tready`` rises in the second cycle after the main reset ends, and ``gnt_ready`` stays low until the grant queue's reset handshake has finished in both domains. A packet part-way into the ingress at a main reset is lost, with the beats that the ingress takes in the three cycles from the fall of ``rst_main_n``, and the next beat after the reset starts a new packet, so reset the queue manager's stream with the block or let it finish the packet first. A status record part-way out at a main reset is cut, and the next word after the reset starts a new record, so drop a record whose last word has not come when you reset the block. The interface specification (section Resets) gives what each reset clears.

Test
----

The block has full scan with nine chains, each from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length (flops)
   * - 0 to 3, 5 to 7
     - ``clk_main``
     - 2,280
   * - 4
     - ``clk_main``
     - 2,279
   * - 8
     - ``clk_ds``
     - 237

Shift at 100 MHz on both clock pins with ``scan_en`` high, hold ``scan_mode`` high through shift and capture so that the laser stays off, and hold both resets high. ``redshank_utc_shift.sdc`` gives the shift timing, which the model does not carry.

Known limitations
-----------------

- The release layout passes the sign-off run with 30 checks, with 20.8 ps of setup slack at SS and 4.4 ps of hold slack at FF inside the block (at the write data of a packet buffer macro), under the 5 ps that the plan leaves for the chip, and both passes of its repair round ended with 0 violations of the detailed router's own check in their first routing attempt. Sign-off's DRC samples 384 windows and found nothing beyond what stock blocks break on 77 of them, so check the block's GDS with the chip's full DRC before use. Flat timing of a block in a chip has read 4 to 6 ps worse hold than the block alone, so check hold at FF on the flat netlist.
- The SRAM macros have only a typical timing view, derated by 10% in the block's constraints, so every timing figure here is an estimate.
- The models carry neither OCV nor the earliest clock-to-output, which the margins above cover, nor the scan shift mode.
- An arc that moves by less than 6 ps would pass the model comparison.
- The SPEF files of the three corners hold one extraction.
- Both mode SDC files source ``/opt/signoff/sdc.tcl`` to count the port budgets from the mean clock arrival, so they run only where that file is installed.
- The GDS has empty cells for the SRAM macros, whose layouts the kit does not ship.
- Release 1.1's views carry its short-packet fault: in 50G-PON mode a run of packets shorter than 45 bytes can fall behind the line, insert zero lanes into the burst and run past the end of the grant with ``phy_burst_en`` high. Release 1.2 fixes it, and so do releases 1.2.1, 1.3 and 1.3.1, whose views these notes describe: a frame that the line sends faster than the read path's loop of 9 + k cycles (k buffer reads) is followed by idle XGEM fill, so every burst ends on its grant for any packet size, with 23% idle fill in a burst of 44-byte packets and 80% in one of 1-byte packets (interface specification, section Packet rates). The queue manager no longer needs to keep such packets out or pad them. One-beat packets enter at one every two cycles at most.
