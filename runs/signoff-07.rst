signoff-07: the partitions of the repaired RTL, A0 and B0
=========================================================

The lane and split partitions were rebuilt on a new machine from an empty build at d5932b7, 4 threads a
stage (``make route-mrg_lane``, ``make route-mrg_split``). Their flow figures are lane-09's and split-08's
(setup +41.2 and +46.0 ps, hold +15.2 and +12.3 ps, drop 0.30%/0.29% and 0.68%/0.71%); the later commits
of this record change nothing that the partitions' stages read. B0's stage (``make eco-LEVEL``) then ran
on them. Every sign-off run below was started by hand with the command of the make rule,
``flock --shared build/signoff/logs/signoff.lock signoff run signoff/LEVEL.toml --record``, two to four
runs at a time beside the top's routing.

==============  ========  ===========================================================  ==========  =========
Configuration   Commit    Verdict                                                      Setup (ps)  Hold (ps)
==============  ========  ===========================================================  ==========  =========
mrg_lane        965a018   FAIL: 27 passed, gatesim failed on time-outs alone           +42.4       +15.1
mrg_split       965a018   SIGNOFF PASS, 28 passed                                      +48.4       +12.3
mrg_split_b0    48a7ed8   SIGNOFF PASS, 29 passed (4 cells changed of 35,254)          +48.4       +7.3
mrg_lane        48a7ed8   SIGNOFF PASS, 28 passed                                      +42.4       +15.1
mrg_lane_b0     fede8d6   SIGNOFF PASS, 29 passed (3 cells changed of 36,259)          +42.4       +10.2
==============  ========  ===========================================================  ==========  =========

The first lane run failed only its gate-level simulation. The bench holds four copies of the lane's
routed netlist, and three runs gave no verdict within the default 20 minutes while three other sign-off
runs and the top's routing shared the machine::

    FAIL  gatesim      19 of 22 items passed, 4913 s
          fail final/test=reorder: fails from seed3: no verdict after 20 minutes
          fail final/test=limits: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
          fail final/test=reset_sequence: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

The lane's configurations then took ``patience = 3`` (commit 48a7ed8) and the top's ``patience = 2``
(commit 31d9837), and the lane's second run passed every item. The lane's first B0 run was stopped by
hand before its gate-level simulation, so that it would take the new patience.

Own checks on these layouts: the scan shift passes every chain of both partitions' A0 and B0 netlists
(4 chains each), and ``make b0-timing-mrg_lane b0-timing-mrg_split`` passes in every mode at both corners
(worst data transition 111.7 ps in the lane and 113.2 ps in the split partition against 120 ps).

Not run: the top's sign-off (run record engine-37), B0 of the top, and ``make signoff`` as a whole.
