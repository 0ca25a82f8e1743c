First placement of the full design
==================================

The full RTL at ``LOOKAHEAD_DEPTH`` = 4 ran through ``make BUILD=build/trial place THREADS=4`` (commit 49e4f64): ORFS synthesis, then the project's floorplan, power grid, taps, scan flop swap, timing-driven global placement with port buffering and ``repair_design``, and detailed placement.

.. image:: placed.png

The picture (scripts/placement_boxes.py, then scripts/placement_picture.py) shows one colour per unit, the macros in dark grey and the four M7 bands as red frames. The eight buffer macros stand in two rows flush with the west edge, with the ingress, configuration and status logic in the band between them, and the datapath toward the east edge.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - core
     - 250.13 x 156.60 um (1.597:1), 39,170 um2
     - logs/floorplan.log
   * - die
     - 254.45 x 160.92 um
     - logs/floorplan.log
   * - utilization at the floorplan
     - 53.0%
     - logs/floorplan.log
   * - utilization after placement
     - 57% (22,259 um2)
     - logs/detail_place.log
   * - density by region
     - west band 51.5%, channel A 47.7%, channel B 50.0%, east 50.1%
     - scripts/check_floorplan.py
   * - M7 bands
     - 4 bands of 21.248 um, 33.4% of the die width, no block shape inside
     - scripts/check_floorplan.py
   * - worst setup slack
     - clk_main +38.1 ps, clk_ds +510.9 ps, TNS 0
     - logs/detail_place.log
   * - worst crossing or reset bound
     - +376.4 ps (rst_main_n to the burst enable flop's set)
     - logs/detail_place.log

The worst clk_main path runs from the packer's pop register through three placement buffers (fanout 16 to 21) into the descriptor ring's head update::

    0.0    u_read_packer/pop_queue[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    117.8  place9435/Y (BUFx3_ASAP7_75t_L)
    345.9  u_descriptor_ring/place9432/Y (BUFx2_ASAP7_75t_L)
    787.2  u_descriptor_ring/place6638/Y (BUFx3_ASAP7_75t_L)
    873.2  u_descriptor_ring/ring_head[32]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    38.1   slack (MET)

About 340 ps of it is the fan-out of the pop queue number to every queue's head and offset registers. The pop could be decoded to one enable per queue in the packer before it leaves, which would remove the buffer tree from this path. Nothing was changed for it in this round, since the target of the trial netlist (within 48 ps of the period) is met.

Not run
-------

No clock tree, routing, hold analysis or extracted parasitics. Scan flops are swapped but the chains are not stitched. CI places with ``TIMING_DRIVEN=0`` to keep its time down, which reads -274 ps there; CI judges constraints, macros, supplies and the floorplan, not slack.
