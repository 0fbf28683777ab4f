Placement and partition routing runs
====================================

Every placed run of the physical flow has a row here. Timing is at the slow corner with 5% OCV derates,
33 ps setup uncertainty and ideal clocks, on wires estimated from the placement. Hold is the worst hold
slack over both corners before any hold repair, which waits for the clock tree. Overflow comes from a
trial global route after repair: "none" means that no gcell edge needs more than its full capacity.
Area is that of cells, taps and macros (at the top, the partitions too), with the utilisation of the
core. The top's figures rest on the partitions' placed views and the memories' typical-only views, and
are estimates.

A routed partition's timing is sign-off's instead, on extracted wires with propagated clocks, and its
hold is the worst after repair over both corners. Its DRC count is the router's markers, and the
deck's own where sign-off ran (markers in rules that stock blocks break too are not counted). A run
that stopped before sign-off gives the flow's figures at its last stage, as its record says. lane-06,
lane-07, split-05 and split-06 were built at FAN_IN = 7 and not signed off.

=========  ==========  =============  ==========  ===============  =========  ====================  =====  ================  =======================
Run        Level       Stage reached  WNS (ps)    TNS (ps)         Hold (ps)  Overflow              DRC    Area (um2)        Record
=========  ==========  =============  ==========  ===============  =========  ====================  =====  ================  =======================
lane-01    mrg_lane    9_repair       +86.2       0                -2.3       none                  n/a    18,132 (53%)      lane-01.rst
split-01   mrg_split   9_repair       +63.2       0                -6.0       none                  n/a    27,967 (55%)      split-01.rst
engine-01  mrg_engine  9_repair       -260.2      -10,300.9        -6.4       not recorded          n/a    203,556 (85%)     engine-02.rst
engine-02  mrg_engine  9_repair       -8,148.2    -15,884,743.0    -7.6       not recorded          n/a    210,734 (87%)     engine-02.rst
engine-03  mrg_engine  9_repair       -1,214.4    -275,844.3       -4.1       not recorded          n/a    206,014 (86%)     engine-02.rst
engine-04  mrg_engine  7_gpl          stopped                                                       n/a                      engine-02.rst
engine-05  mrg_engine  9_repair       +30.2       0                -6.0       13% of the die,       n/a    203,720 (85%)     engine-07.rst
                                                                              up to 653%
engine-06  mrg_engine  9_repair       +46.3       0                -5.4       11% of the die,       n/a    203,322 (84%)     engine-07.rst
                                                                              up to 604%
split-02   mrg_split   9_repair       +58.8       0                -4.3       none                  n/a    27,865 (55%)
lane-02    mrg_lane    9_repair       +98.7       0                -2.5       none                  n/a    18,142 (53%)      engine-07.rst
engine-07  mrg_engine  9_repair       -137.3      -683.0           -3.7       13% of the die,       n/a    203,705 (85%)     engine-07.rst
                                                                              up to 358%
engine-08  mrg_engine  9_repair       +40.6       0                -3.7       none                  n/a    202,863 (79%)     engine-08.rst
engine-09  mrg_engine  9_repair       -410.7      -15,669.8        -3.7       16% of the die,       n/a    203,877 (85%)     engine-07.rst
                                                                              up to 860%
engine-10  mrg_engine  9_repair       -461.5      -1,575.0         -6.8       12% of the die,       n/a    200,655 (83%)     engine-10.rst
                                                                              up to 621%
engine-11  mrg_engine  9_repair       +83.0       0                -7.4       3% of the die,        n/a    200,124 (83%)     engine-10.rst
                                                                              up to 264%
engine-12  mrg_engine  9_repair       -129.6      -221.5           -5.9       10% of the die,       n/a    201,377 (84%)     engine-10.rst
                                                                              up to 639%
engine-13  mrg_engine  9_repair       +70.7       0                -6.1       4% of the die,        n/a    200,279 (83%)     engine-10.rst
                                                                              up to 298%
engine-14  mrg_engine  9_repair       +85.6       0                -7.3       congested, not        n/a    200,025 (82%)     engine-10.rst
                                                                              summed
engine-15  mrg_engine  9_repair       +83.8       0                -6.3       1 gcell edge          n/a    199,972 (81%)     engine-10.rst
engine-16  mrg_engine  9_repair       +106.4      0                -6.6       none                  n/a    200,190 (81%)     engine-10.rst
engine-17  mrg_engine  9_repair       +78.9       0                -5.0       none                  n/a    199,933 (80%)     engine-10.rst
engine-18  mrg_engine  9_repair       +95.6       0                -5.6       none                  n/a    200,107 (79%)     engine-10.rst
engine-19  mrg_engine  9_repair       +69.9       0                -5.9       not recorded          n/a    199,956 (80%)     engine-20.rst
lane-03    mrg_lane    13_drt         +64.9       0                +10.8      none                  8      18,381 (54%)      lane-03.rst
lane-04    mrg_lane    14_final       +53.4       0                +10.7      none                  0      18,409 (54%)      lane-03.rst
lane-05    mrg_lane    14_final       +50.2       0                +9.9       none                  0      18,425 (54%)      lane-03.rst
split-03   mrg_split   14_final       +23.1       0                +8.4       none                  0      28,205 (55%)      split-03.rst
split-04   mrg_split   14_final       +43.8       0                +11.6      none                  0      28,147 (55%)      split-03.rst
lane-06    mrg_lane    14_final       +57.9       0                +11.3      none                  0      16,181 (50%)      lane-06.rst
split-05   mrg_split   14_final       +20.5       0                +2.4       none                  0      24,876 (51%)      split-05.rst
lane-07    mrg_lane    14_final       +58.5       0                +11.4      none                  0      16,176 (50%)      lane-06.rst
split-06   mrg_split   14_final       +40.4       0                +2.8       none                  0      24,806 (52%)      split-05.rst
lane-08    mrg_lane    14_final       +50.3       0                +14.8      none                  0      18,485 (51%)      lane-06.rst
split-07   mrg_split   14_final       +51.5       0                +12.1      none                  0      28,323 (52%)      split-05.rst
lane-09    mrg_lane    14_final       +42.4       0                +15.1      none                  0      18,483 (51%)      repairs-01.rst
split-08   mrg_split   14_final       +48.4       0                +12.3      none                  0      28,262 (52%)      repairs-01.rst
lane-10    mrg_lane    14_final       +42.4       0                +15.1      none                  0      18,483 (51%)      signoff-07.rst
split-09   mrg_split   14_final       +48.4       0                +12.3      none                  0      28,262 (52%)      signoff-07.rst
split-10   mrg_split   14_final       +48.4       0                +10.6      none                  0      28,209 (52%)      signoff-08.rst
=========  ==========  =============  ==========  ===============  =========  ====================  =====  ================  =======================

Top routing runs
================

From the clock tree on, timing is with propagated clocks and both corners, setup at the slow corner
and hold the worst of either, after the stage's own repairs. From engine-28 on, the last column's
timing is setup at the slow corner and hold at the fast one, each corner timed alone as sign-off
times it, on OpenROAD's extraction. Global routing figures are on global-route
parasitics, detailed routing figures on extracted wires. Cells are the top's own, taps, fill and the
partitions aside.

=========  =============  ============  ============  ===========  ============  ================  ===============
Run        Stage reached  CTS setup/    Global route  Cells        Hold buffers  Global router     Record
                          hold (ps)     setup/hold
                                        (ps)
=========  =============  ============  ============  ===========  ============  ================  ===============
engine-20  12_grt         +11.9/-91.4   -81.5/-29.4   71,354       21,402        1 gcell edge      engine-20.rst
engine-21  12_grt         +2.3/-7.1     -14.2/-25.2   64,232       14,653        2 gcell edges     engine-20.rst
engine-22  12_grt         +9.2/-7.9     -51.7/+6.9    72,692       22,742        4 gcell edges     engine-20.rst
engine-23  12_grt         +2.3/-9.9     -56.4/+10.3   69,390       19,388        4 gcell edges     engine-20.rst
engine-24  14_final       as engine-23  as engine-23  69,390       19,388        35 router         engine-24.rst
                                                                                 violations,
                                                                                 -0.6/+7.5 ps
                                                                                 extracted
engine-25  12_grt         -0.1/-48.0    -85.5/-62.8   57,925       7,075         2 gcell edges     engine-25.rst
engine-26  14_final       +20.1/+10.0   -13.6/+6.0    59,449       9,091         none; no router   engine-26.rst
                                                                                 violation,
                                                                                 -3.6/+3.9 ps
                                                                                 extracted
engine-27  14_final       +13.8/+10.0   -16.1/+9.0    not counted  9,847         none; no router   engine-26.rst
                                                                                 violation,
                                                                                 +4.6/+1.5 ps
                                                                                 after its ECO
engine-28  14_final       +11.7/+10.2   +4.6/+9.1     not counted  not counted   none; no router   engine-28.rst
                                                                                 violation;
                                                                                 -52.8/+3.0 ps
                                                                                 one corner a
                                                                                 session
engine-29  14_final       as engine-28  as engine-28  not counted  not counted   closing rounds    engine-28.rst
                                                                                 idle (units)
engine-30  14_final       as engine-28  as engine-28  not counted  not counted   +10.3/+3.0 ps,    engine-28.rst
                                                                                 4 clock pins
                                                                                 over 80 ps
engine-31  14_final       not recorded  not recorded  not counted  not counted   -23.1/+3.0 ps     engine-28.rst
engine-32  14_final       +11.7/+10.2   +4.6/+9.1     not counted  not counted   +10.1/+3.0 ps,    engine-28.rst
                                                                                 4 clock pins
                                                                                 at 82-85 ps
engine-33  14_final       +11.7/+10.2   +4.6/+9.1     not counted  8,733         +10.6/+3.0 ps,    engine-28.rst
                                                                                 no clock pin
                                                                                 over 80 ps
engine-34  14_final       +9.1/+10.0    -79.4/-1.0    not counted  8,290         +2.5/+1.6 ps      engine-34.rst
                                                                                 after the clean
                                                                                 stage; middle
                                                                                 M7 pairs
engine-35  14_final       -0.1/+10.0    -76.7/+1.0    not counted  9,159         +1.5/+0.8 ps;     engine-35.rst
                                                                                 facing by data,
                                                                                 not adopted
engine-36  12_grt         +1.5/+10.0    -65.0/+6.1    not counted  not counted   none (trial G;    engine-36.rst
                                                                                 A to D 13, 8, 5
                                                                                 and 11 edges)
engine-37  14_final       +1.5/+10.0    -65.0/+6.1    not counted  142           36 router         engine-37.rst
                                                                                 violations at
                                                                                 lane 0's corner;
                                                                                 +8.2/+2.2 ps
                                                                                 flow
engine-38  14_final       +8.1/+10.0    -26.0/+10.7   69,352       16,824        none; no router   engine-38.rst
                                                                                 violation;
                                                                                 +5.8/+0.1 ps
                                                                                 flow
engine-39  14_final       +14.0/+10.1   -0.7/+10.0    65,296       12,656        none; no router   engine-39.rst
                                                                                 violation;
                                                                                 +6.2/+1.6 ps
                                                                                 flat
engine-40  14_final       as engine-39  as engine-39  63,149       10,510        none; no router   engine-40.rst
                                                                                 violation;
                                                                                 +23.7/+3.0 ps
                                                                                 flat
engine-41  14_final       as engine-39  as engine-39  63,149       10,510        DEF identical to  engine-41.rst
                                                                                 engine-40's
=========  =============  ============  ============  ===========  ============  ================  ===============

Release and B0 runs
===================

The release build rebuilds every level from a clean checkout and runs sign-off; the B0 rows are the
ECO stage on its A0 databases. Timing is the B0 stage's own at B0's limits (10 ps hold uncertainty),
setup at the slow corner and hold at the fast.

============  ==========  ============================  ==========  =========  ===============  ===================
Run           Level       What                          Setup (ps)  Hold (ps)  Changed cells    Record
============  ==========  ============================  ==========  =========  ===============  ===================
signoff-05    all         make signoff at 435fada       as A0       as A0      A0: none; DEFs   signoff-05.rst
                                                                               byte-identical
lane-b0-02    mrg_lane    B0 ECO on lane-08             +50.6       +9.8       6 of 36,235      lane-b0-02.rst
split-b0-01   mrg_split   B0 ECO on split-07            +51.2       +7.2       3 of 35,347      split-b0-01.rst
                          (first build 49 changes)
engine-b0-01  mrg_engine  B0 ECO on engine-34           +5.9        +2.1       360 of 58,861    engine-b0-01.rst
signoff-06    all         make signoff at 242908f       as A0       as A0      A0: none; DEFs   signoff-06.rst
                                                                               byte-identical
lane-b0-03    mrg_lane    B0 ECO on lane-08, rounds     +46.2       +9.8       6 of 36,235      signoff-06.rst
                          of 854e6d7
split-b0-02   mrg_split   B0 ECO on split-07, rounds    +51.2       +7.2       3 of 35,347      signoff-06.rst
                          of 854e6d7
engine-b0-02  mrg_engine  B0 ECO on engine-34, rounds   +6.0        +1.9       359 of 58,861    engine-b0-02.rst
                          of 854e6d7 (signoff-06)
b0-part-01    partitions  B0 scan shift and timing      +50.6/51.2  +9.8/+7.2  as signoff-06    b0-part-01.rst
                          at a7ed3fe (rebuild)
lane-b0-04    mrg_lane    B0 ECO on lane-10             +41.2       +10.2      3 of 36,259      signoff-07.rst
split-b0-03   mrg_split   B0 ECO on split-09            +46.0       +7.3       4 of 35,254      signoff-07.rst
split-b0-04   mrg_split   B0 ECO on split-10            +48.4       +4.8       5 of 34,934      signoff-08.rst
engine-b0-03  mrg_engine  B0 ECO on engine-38           -12.1       +14.6      456 of 69,352    engine-38.rst;
                                                                               taps moved
engine-b0-04  mrg_engine  B0 ECO on engine-39           -13.1       -0.9       664 of 65,296    engine-39.rst
engine-b0-05  mrg_engine  B0 ECO on engine-40, rounds   +4.0        +1.9       431 of 63,149    engine-40.rst
                          of 470b5e2
engine-b0-06  mrg_engine  B0 ECO on engine-41, rounds   +4.0        +1.9       431 of 63,149    engine-41.rst
                          of 37bf0dc; DEF identical
                          to engine-b0-05's
============  ==========  ============================  ==========  =========  ===============  ===================
