store-01: the top's size, and boundaries searched on request
============================================================

The job controller's table of every boundary of a job (32 entries of 121 bits in flip-flops, with its
read multiplexer) took the top's synthesized netlist over sign-off's size bound. On the netlist of
afa2630 (``make synth-mrg_engine``, the partitions as black boxes), run with
``signoff run signoff/mrg_engine.toml --only size -D partitions=unbuilt``::

    FAIL  size         1 of 2 items passed
            fail cells: 43278 cells (at most 39000), buffers and ties aside; 26000 planned

Cause and repair
----------------

A held stream must not stop the others, so every boundary that a lagging lane will need had to stay in
the table until that lane took it, which at eight rounds is nearly all 32. The repair drops that
assumption. The split partition searches a boundary only when the top asks for it (``request_valid``,
``request_index``), and the job controller keeps five boundaries. Every active lane's opening boundary
is kept, and its closing one while the lane has room for a segment. The closing boundary of a lane
without room is fetched ahead only into a free entry. A lane that cannot send holds at most one kept
entry, so with five entries some lane can always send, and a boundary that a lagging lane needs after
its entry went to another is searched again (commit bd6230e). The first top layout of it missed setup at
the global route by 38.5 ps on the job controller's choice of the lowest missing boundary, from the lanes'
segment counts through the store's lookups to ``missing_index``; the choice is now made from registered
lookups, at the same latency (next commit).

The split partition's first version searched a boundary that did not follow the last one from zero. The
split testbench, given a request order that shuffles and repeats the boundaries of each case, found that
this gives wrong positions in 3 of its 23 cases, some without the error flag::

    case equal_order      order 7 2 0 6 3 5 1 4 0 7 2
      ERROR: boundary 1, request 6, got 8192 0 0 0 0 0 0 0 s0 e1, expected 6144 2048 0 0 0 0 0 0 s0 e0
    case unequal_lengths  order 11 0 8 5 9 1 7 4 2 6 10 3 0 2 3 5 11 9
      ERROR: boundary 3, request 14, got 12288 28 0 0 1232 2772 64 0 s0 e0, expected 7805 59 0 0 2602 5854 64 0 s0 e0

The search's windows hold only for a step of one boundary (section Boundary search of the plan). The
split therefore always searches in job order: a request past the next boundary searches those between
and passes them over, and a request for a boundary already passed starts again from the first. The
same commit sends the job's run lengths to the split partition one run a cycle as the job copy passes,
and the split keeps them, so the top's copy of all eight lengths (120 flip-flops) and 101 of the wires
across the north band go.

Results
-------

Counts in parentheses leave out buffers and ties, as sign-off's size check does.

==============================================  ====================  ====================
Figure                                          afa2630               this change
==============================================  ====================  ====================
top cells in synthesis                          43,326 (43,278)       38,405 (38,357)
sign-off size check, top                        FAIL                  PASS
job controller cells                            6,971                 2,386
fetch schedulers, cells each                    9,048                 8,959
split partition cells                           21,334                21,255
workload, input records per cycle               3.572                 3.572
workload, cycles of the job                     42,664                42,709
testbench runs passing                          12 of 12              12 of 12
split testbench, seeds 1 to 4                   in order              in order, shuffled,
                                                                      mixed
==============================================  ====================  ====================

The margin under the bound is 643 cells. The fetch schedulers' count moves by a few hundred cells
between syntheses of RTL that differs only in the job controller (8,829 to 9,283 each in the trials of
this change), since their longest path sits within 2 ps of the clock, so a later change to any top unit
can take the top over the bound again.

Not run here: the lane's gate-level and the top's sign-off; the layouts of this RTL are in later records.
