First bench runs on the integrated RTL
======================================

``signoff run signoff/redshank_utc.toml --only lock,design,bench`` on the integrated RTL.

First run
---------

Every run stopped at its first beat::

    MISMATCH test=g50_basic cycle 30 line time 0: phy_valid low in a beat cycle
    MISMATCH test=g50_basic cycle 31 line time none: phy_valid high outside the beat cadence

The scheduler registers ``phy_frame_sync`` before it uses it, so its line time and beat strobe run one cycle behind the port. The gearbox took a local copy of both for timing, which added a second cycle, and every beat reached the port 9 cycles after its beat cycle instead of 8. The gearbox now uses the scheduler's line time directly. Nine of the ten runs then passed, and the workload printed::

    FIGURE throughput_mbps 49767

Resets
------

The ``resets`` run failed on three points in turn:

1. ``gnt_ready`` was high for a few ``clk_ds`` cycles after ``rst_main_n`` fell. The main reset reaches the grant port only through the grant queue's handshake. The specification now says that ``gnt_ready`` falls within 8 ``clk_ds`` cycles of ``rst_main_n`` falling and that a record moving in that time is discarded, and the bench holds the block to it.
2. ``ing_tready`` and the PHY outputs changed in the first cycles after ``rst_main_n`` fell. They are flip-flops behind the reset synchronizer, so they follow at the third edge that samples the pin low. The specification now states this, and the bench leaves those cycles open (the burst enable still has to fall at once).
3. The model expected records that arrive during a main or downstream reset to move later and be reported as error event 3, where the block takes them before ``gnt_ready`` falls and discards them. The model now runs the grant port during a main reset with a window of 0 to 8 ``clk_ds`` cycles before ``gnt_ready`` falls, and over 18 timing corners instead of 6.

The run still fails::

    MISMATCH test=resets cycle 8354 line time none: status kind 2 expected 20134001 000008ac 000007ec(any) 000008ac 00000012 seen 20134001 00000474 000003b4 00000474 00000012

A burst report that the model marks optional comes, in the block, ahead of a report that the model requires, because the model orders optional reports by the earliest cycle over its corners. Either the model's ordering of optional records or the bench's matching of them must change. This stands open in signoff/pending, and coverage and mutants, which need every run to pass, have not been judged. The run record on bench, mutants and coverage gives the cause and the fix that followed.

.. list-table:: Runs, after the fixes
   :header-rows: 1

   * - Run
     - Result
   * - xgs_basic, g50_basic, errors, wrap, config, frames, backtoback, laser
     - pass
   * - workload
     - pass, 49,767 Mb/s
   * - resets
     - fail, as above
