Integration notes
=================

These notes are for placing Redshank-UTC in the chip. The outline, bands and pins are those of the frozen netlist (runs/rtl-freeze.rst), read from its floorplan log and the floorplan check.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 238.03 x 150.12 um (35,733 um2), the core plus 2.16 um on every side
   * - core
     - 233.71 x 145.80 um
   * - signal layers
     - M2 to M7
   * - supply
     - VDD and VSS as vertical M9 straps of 1.6 um at a 21.6 um pitch, which are the block's supply pins
   * - reserved M7 tracks
     - four vertical bands over the full height, in which the block draws no M7 shape

.. list-table:: Reserved M7 bands, x in um from the die's west edge
   :header-rows: 1

   * - Band
     - From
     - To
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

The bands add up to 79.36 um, a third of the die width, so the chip's SerDes routing can take a third of the M7 tracks over the block.

Pins
----

Ingress, status, scan and ``rst_main_n`` are on the west edge on M4, grouped per interface in bit order at mid-height. The grant port, ``clk_ds`` and ``rst_ds_n`` are on the north edge on M5 over the grant queue macro (x from 98.6 to 104.8 um). The PHY port, ``phy_frame_sync``, ``phy_frame_num`` and ``clk_main`` are on the east edge on M4. The pin order file is written with the hand-off views.

Timing at the ports
-------------------

Every input is registered at the port and every output comes from a flip-flop. The budgets outside the block are 340 ps on the west edge, 580 ps on the north edge and 480 ps on the east edge, counted from the mean clock arrival at the block's registers.

The PHY sees the first beat of a frame 8 ``clk_main`` cycles after the cycle in which it raised ``phy_frame_sync``, and every burst at the same fixed offset from its granted lane. In XGS-PON mode ``phy_valid`` carries the five-cycle beat phase, which restarts at each sync.

Resets and test
---------------

Each reset must stay low for at least 12 cycles of ``clk_main`` and 12 of ``clk_ds``. The resets may be applied in any order and alone. ``phy_burst_en`` falls without a clock while ``rst_main_n`` is low or ``scan_mode`` is high, so hold ``scan_mode`` high through every scan shift and capture. The block has nine scan chains, ``scan_in[i]`` to ``scan_out[i]``, eight in ``clk_main`` and chain 8 in ``clk_ds``, shifted at 100 MHz with ``scan_en`` high and both resets held high.

Known limitations
-----------------

In 50G-PON mode a run of packets shorter than 45 bytes can fall behind the line. The block then inserts zero lanes into the burst and runs past the end of the grant with ``phy_burst_en`` high, instead of sending idle XGEM fill, so keep such packets out of the queues that serve 50G-PON allocations or pad them to 45 bytes (interface specification, section Packet rates). A burst of 64-byte packets keeps the line, and the ``small_packets`` run reports its fill as ``FIGURE small_packet_fill_percent`` (100). One-beat packets enter at one every two cycles at most.
