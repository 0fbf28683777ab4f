repairs-01: stream coupling, a fetch after a one-edge reset, and the scan enable's timing
=========================================================================================

Three faults found at the ports and in the constraints were repaired in the RTL and the constraints, and
every level was laid out again from the new RTL in a clean clone at commit a607d57 (build by
``make -j3 route-mrg_engine``, 4 threads a stage).

Causes and repairs
------------------

- A held stream stopped the others after two or three segments. The job controller took the split
  partition's boundaries in order and only while the boundary's lane had fewer than two segments sent
  and not emitted. It now takes every boundary as soon as it is offered and keeps all 32 of a job in a
  table, and sends a segment to its lane while the lane has fewer than two outstanding, so the lane's
  descriptors, the scheduler's slots and the output stage's flags keep their depth of two (commits
  e2091ed and 95ff70f).
- A reset over one ``clk`` edge let a bracketing-block fetch of the abandoned job out 11 cycles after
  the release. The block choice of ``mrg_split_record_search`` (``product_valid``, ``estimate_valid``,
  ``load``) had no reset, and the partition's synchronised reset is low for three edges. The three
  registers take the reset. An audit of every other unit found no other control register that can
  carry a request across a reset.
- No mode timed the scan enable's change. The capture mode now leaves ``scan_en`` free at every level,
  and the flow leaves out only the enable's setup in its functional sessions (commit a607d57).

Tests
-----

On the RTL before e2091ed::

    ERROR reorder: stream 0 held from START: 60000 cycles after START, streams 0 to 3 have carried
          0, 2, 2, 2 of 4 segments and the free ones have not finished
    ERROR reset_sequence: one-edge reset 3 cycles before the first bracketing-block read: port 1 read
          arid 13 araddr 7c00700d80 11 cycles after the edge in reset, before any START

At 95ff70f all twelve runs pass (workload 3.572 input records per cycle, as before).

Layout
------

===========  ======================================  =====================================================
Level        Result at a607d57                       Notes
===========  ======================================  =====================================================
mrg_lane     routed, flow +41.2 ps setup, +15.2 ps   sign-off with --record: 27 passed, gatesim failed on
             hold; drop 0.30%/0.29%                  a time-out of the reorder run's gate-level simulation
                                                     (the bench was then shortened at 95ff70f; not run
                                                     again)
mrg_split    routed, flow +46.0 ps setup, +12.3 ps   SIGNOFF PASS, 28 checks, figures recorded (bench of
             hold; drop 0.68%/0.71%                  commit 8481a08)
mrg_engine   stopped at global route                 GRT-0116: 43 gcell edges short of tracks, up to 156%
                                                     at port 0's channel and along the north band
===========  ======================================  =====================================================

The top's global route failed on congestion in the upper part of port 0's channel (1,942 nets across
the edge of 242.2-267.9 by 150.5-195.5 um against 2,105 tracks) and along the north band at the read
port pins and over the split partition, where the job controller's 10,032 cells now stand. A trial that
held the register port to the west region, as the plan places it, left 13 edges short instead of 43 and
still failed. The table was then written run by run (95ff70f), which gave the same cell count in
synthesis; it has not been placed. The top, B0 at every level and the top's sign-off were not run
again, so none of the present layouts is signed off.

The sign-off figures that the split and lane runs wrote with ``--record`` stayed in that clone and are
not in runs/signoff.csv, which still holds the figures of signoff-06's layouts.
