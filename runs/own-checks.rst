Own checks on bad inputs
========================

Every check that the project wrote must be seen to fail once on a bad input. No earlier run record showed a failure of the vector check, the four-state check, the floorplan check or the scan shift check, so each was run on a bad copy of its input, beside a run on the true input. The design and the committed files were not changed. The copies of the repository were taken from commit 8100573 with ``git archive``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - True input
     - Bad input result
   * - ``python3 tests/generate_cases.py --check``
     - one bit of one beat record changed in a copy of the vectors
     - all 10 runs match
     - fails, exit status 1
   * - ``sh tests/xcheck/run.sh``
     - a copy of the RTL whose status output register does not reset ``sts_tlast``
     - XCHECK PASS
     - XCHECK FAIL, exit status 1
   * - ``scripts/check_floorplan.py``
     - a copy of the placed trial database with one buffer macro turned
     - 0 misses
     - 1 miss, exit status 1
   * - ``tests/scan/run.sh``
     - a copy of the chain list with two neighbouring flops of chain 3 swapped
     - SCAN PASS, 0 misses
     - SCAN FAIL, 12 flop misses
   * - ``scripts/check_views.py``
     - six copies of the views, each with one fault (below)
     - check_views: PASS, 0 misses
     - FAIL on every copy, exit status 1

Vector check
------------

In the copy, the last hex digit of line 22 of the laser run's ``expect.hex`` was changed from ``a`` to ``b``, which flips bit 0 of ``phy_data`` in a preamble beat. The check was run from the root of the copy and printed::

    laser:
      ...
      differs from tests/cases
    stale vectors: laser

Every other run printed ``matches tests/cases``.

Four-state check
----------------

In the copy, the line ``sts_tlast <= 1'b0;`` was removed from the reset branch of the status output register (module ``status_tx``), so the flag stays unknown until the first status word is loaded. The check was run from the root of the copy with its default run (``g50_basic``, 3,000 cycles) and printed::

    cycle 21: main reset ended, checking from the next cycle
    UNKNOWN clk_main cycle 22: sts_tlast = x
    UNKNOWN clk_main cycle 23: sts_tlast = x
    ...
    15 unknown control outputs
    XCHECK FAIL

Floorplan check
---------------

The bad input is a copy of the placed database of the trial placement at depth 4 (108,705 cells at synthesis), read together with its synthesized netlist. The upper buffer macro of lane 1 was turned from MX to R0 in place with OpenROAD's database API::

    inst = block.findInst("u_packet_buffer/u_upper_lane1/u_macro")
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(32880, 116760)
    inst.setPlacementStatus("FIRM")

The check was run as ``openroad -no_init -no_splash -exit -python scripts/check_floorplan.py PLACED.odb SYNTH.v``. On the true database it printed ``ok   upper lane 1 orientation: MX`` and ``check_floorplan: 0 misses``. On the copy only these two lines changed::

    MISS upper lane 1 orientation: R0
    check_floorplan: 1 misses

Scan shift check
----------------

The netlist is the stitched netlist of the trial placement. An earlier run of the check on it with the true chain list printed ``SCAN PASS`` with 0 output misses and 0 flop misses. In a copy of the chain list, lines 8829 and 8830 were swapped, which are positions 1000 and 1001 of chain 3, counted from 0::

    u_packet_buffer/g_half\[0\].g_lane\[3\].u_capture/q\[31\]$_SDFF_PP0_
    u_ingress_parser/u_command/q\[60\]$_SDFF_PP0_

The check was run as ``SCAN_BUILD=build/scan_bad tests/scan/run.sh NETLIST CHAINS``. Twice its Verilator build stopped after about 15 minutes, because the kernel's out-of-memory killer ended the compiler on ``Vscan_shift_tb__Syms__Slow.cpp`` at 24 GB and at 35 GB, while other jobs held much of the machine's 47 GB. A third try of that file alone, with the check's makefile and ``-j 1``, was ended at 24 GB as well. That ``SCAN FAIL`` says nothing of the chain list and is not counted. The one missing object was then compiled by hand in the check's object folder, with ``-O0`` instead of ``-O1`` and without the precompiled header, in 6 min 19 s and about 0.2 GB. The check's own makefile linked the binary, and the run step of the script was repeated as written. It printed::

    scan: shifting 2672 cycles through 9 chains, every flop checked after each of the last 16
    scan: 500 cycles shifted, 0 output misses
    ...
    scan: MISS chain 3 position 1000 holds 0 after edge 2657, expected 1
    scan: MISS chain 3 position 1001 holds 1 after edge 2657, expected 0
    ...
    scan: 0 output misses, 12 flop misses, 0 cycles with phy_burst_en high
    SCAN FAIL

The swap shows at 6 of the 16 snapshots and never at the scan outputs, since both flops still pass every bit on. The compiler's memory for that one file at ``-O1`` is a risk for the check on a shared machine, and it is still open.

Views check
-----------

The true views are those that ``make views`` wrote from a copy of the frozen run's final database at commit 730ff3b. On them ``make check_views`` printed ``check_views: PASS`` at all three corners, and a run at the slow corner alone, as for the copies, printed ``check_views: 0 misses in 67 s``. Each bad copy is a folder of links to the true views with one file replaced, and the check was run as ``python3 scripts/check_views.py --views build/bad/CASE/views --corners slow`` (all three corners for the missing file).

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Lines that changed
   * - port removed
     - the ``PIN phy_valid`` group deleted from the LEF
     - ``MISS ports of LEF: 280 ports, missing phy_valid``
   * - pin on the wrong edge
     - ``gnt_data[5]`` moved in the pin order file from ``north M5 99.084 150.020`` to ``east M5 238.032 75.000``
     - ``MISS pins on their interface's edge: 280 of 281, gnt_data[5] (grants on north: pin order east M5 238.032 75.0, LEF north)`` and ``MISS pin order along each edge and bit order: out of order: east edge``
   * - arc changed
     - the setup rise value of ``ing_tdata[5]`` in the SS model raised by 20 ps, from -153.13109 to -133.13109
     - ``MISS slow model against the layout without derates: 898 slacks, worst -20.22 ps at ing_tdata[5] setup rise, ... 1 beyond 6.0 ps``
   * - M7 blocked in the bands
     - the LEF of the views written before this change, with M7 blocked over the whole block
     - ``MISS LEF M7 shapes inside a band: 1 of 1: OBS 0.000 to 238.032 um across band 1 2 3 4``
   * - missing file
     - the TT SPEF link removed
     - ``MISS view redshank_utc_typical.spef: missing or empty``, then ``check_views: FAIL, the check could not finish``
   * - unparsed line
     - a line ``phy_valid east`` inserted after line 100 of the pin order file
     - ``MISS build/bad/unparsed/views/redshank_utc.pins line 101: unparsed line 'phy_valid east'``, then the same stop

Every copy ended in ``check_views: FAIL`` with exit status 1, and no other line changed. Each run at the slow corner took 66 s to 74 s, almost all of it in the layout's timing session.

The model comparison has a tolerance of 6 ps (integration notes, section Using the timing abstract), so an arc of any port that moved by less than that would pass. Outside the grant inputs the model agrees within 0.9 ps, so a tighter limit for those ports would catch smaller faults. That is not done and stays open.
