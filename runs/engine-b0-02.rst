engine-b0-02: the top's B0 with the rounds of commit 854e6d7, from a clean checkout
===================================================================================

Run record signoff-06 (``make -j3 signoff`` from a clean checkout at commit 242908f) rebuilt A0 with a
final top DEF byte-identical to engine-34's (sha256 64458c02...), built the partitions' B0 with the
rounds of commit 854e6d7 (lane 6 and split 3 changed cells, as in lane-b0-02 and split-b0-01, with
other routes for the lane: final DEF 80b7579bb868 against c4ef92d5... in signoff-05), wrote their B0
views one corner to a session, and ran the B0 stage on the top under make (``signoff-b0-layouts``),
05:03 to 05:36, beside the top's A0 sign-off run.

The stage is engine-b0-01's with two changes (commit 854e6d7): the slew rounds take the case analysis
off ``scan_en`` and ``test_mode`` before they repair, so that the ``test_mode`` distribution, which
every mode holds, gets a transition in the flow's timer; and a second slew round (``slew_again``, slow
corner) follows the second hold round on the routed result. A round that changes no cell places and
routes nothing.

Rounds
------

From the rounds' logs (``build/mrg_engine/b0/logs/ROUND.log``); setup at the slow corner, hold at the
fast with 10 ps of uncertainty, each round on OpenROAD's extraction of its starting database:

==========  ======  ==================================================  ===================================
Round       Corner  Before the round                                    Change
==========  ======  ==================================================  ===================================
slew        slow    14 nets over 114 ps (the round's 5% margin), the    12 resized, 13 buffers added in 12
                    test-mode nets among them; setup +2.1 ps            nets; 31 nets routed again; setup
                                                                        +3.5 ps after
hold        fast    hold -3.3 ps                                        332 hold buffers; 670 nets routed
                                                                        again; hold +2.2 ps after
setup       slow    setup +3.8 ps                                       1 cell resized; 2 nets routed
                                                                        again; setup +6.1 ps after
hold_again  fast    hold +2.2 ps, no end under 0                        none (``round hold_again changed
                                                                        no cell``)
slew_again  slow    2 nets over 114 ps                                  2 resized, 1 buffer added; 5 nets
                                                                        routed again; setup +7.3 ps after
==========  ======  ==================================================  ===================================

The final stage printed:

::

    PASS changed_instances: 359 of 58861 (0.61%) against 2354 (4%)
    PASS router_violations: none in build/mrg_engine/b0/reports/slew_again_drc.rpt
    setup WNS: worst slack max 6.0 ps
    hold WNS: worst slack min 1.9 ps

and the frozen layout check ``frozen check of mrg_engine: 0 failed``. The changed cells, from
``build/mrg_engine/b0/reports/b0_changed_instances.txt``: 346 added (332 hold buffers, 14 transition
buffers), 10 resized (``hold32844``, ``load_slew10919``, ``load_slew40030``, ``rebuffer3374``,
``rebuffer3864``, ``rebuffer4478``, ``rebuffer6050``, ``rebuffer7``, ``rebuffer957``, ``wire23342``;
``rebuffer7``, ``rebuffer957`` and ``wire23342`` are on the ``test_mode`` distribution that engine-b0-01 traced), 3 moved (``_08976_``, ``_09190_``, ``hold16894``),
none removed. These are the same counts as the trial on a scratch copy in engine-b0-01; final DEF
sha256 14f4157cbe92.

Sign-off
--------

Run record signoff-06: ``SIGNOFF FAIL mrg_engine_b0 (not signed off): 29 passed; failed:
electrical``, where ``electrical`` passed its 19 design items (no data pin over 120 ps in any mode or
corner) and failed only on the pending row that signoff-05's miss had left (``nothing fails under the
pending row mrg_engine_b0:electrical: remove the row``). Setup +5.4 ps at SS, hold +2.1 ps at FF with
10 ps of uncertainty, drop 1.64%. The row is removed; the top's B0 run is due again without it.
