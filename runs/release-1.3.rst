Release 1.3: a new layout from the fixed RTL
============================================

Release 1.3 fixes the five faults of release 1.2.1 that the design review lists in its section Faults seen at the ports. The RTL changes touch the scheduler (the grant-size decision at staging and a late check that covers the staging pipeline), the configuration registers (the LINE_TIME refusal and a flag for a command that has not posted its reply), the ingress parser, the fragmenter (which takes the grant-size decision from the release) and the descriptor ring (a 13-bit word count). Synthesis gives 82,815 cells and 18,477 flip-flops against release 1.2.1's 83,058 and 18,472.

The layout was built again from synthesis rather than patched into release 1.2.1's database. The changes reach five units, two of them (the scheduler and the ingress parser) on the paths that set the block's setup margin, and the flow repeats exactly, so a rebuild with the unchanged flow and constraints gives a layout that the flow's own repair has closed at every stage. The outline, pins, pin order, M7 bands and supply straps come from the committed floorplan and are held by sign-off's ``rebuilt`` check against handoff/. No ECO script or metal patch of an earlier layout exists in the tree.

What ran
--------

Commit bb535c6 was cloned into an empty folder outside the working tree, with no build/ folder, and ``make signoff THREADS=14`` ran once under ``/usr/bin/time -v`` with an empty HOME. A copy of release 1.2.1's flow at 4 threads ran beside it at the lowest priority, to rebuild release 1.2.1's final DEF for the change figures below. The clone had no locked limits beside it, so the lock check inside the run had nothing to compare; ``signoff lock`` in the clone, once the locked limits were placed beside it, gave ``LOCK PASS`` (0 of 1 locked files missing or changed).

Stage times from the databases' write times: synthesis to placement 19 min, stitching and clock trees 8 min, global route 55 min, detailed route 51 min, the repair round's first pass 55 min and its second pass 52 min, the final stage and the views 10 min.

Both passes of the repair round stopped in their first routing attempt on a pin without an access point (DRT-1231): ``u_alloc_scheduler/stage2_offset[17]``'s D pin in the first pass and ``u_grant_queue/port_data[40]``'s scan input in the second. As the flow provides, each attempt removed that pin's net's wires and left its database to a new session, whose attempt ended with 0 violations of the router's own check (eco route, attempt 2, status 0, in both passes). Releases 1.2 and 1.2.1 met no such pin; releases 1.0 and 1.1 did, and the cause is still open (README, Open items).
