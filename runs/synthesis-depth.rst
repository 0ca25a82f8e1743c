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
