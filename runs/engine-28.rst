engine-28 to engine-33: the top timed as sign-off times it
=========================================================

Sign-off on engine-27 missed setup by 3.9 ps (axi1_arready to ``g_port[1].u_scheduler/arvalid``) and
hold by 1.4 ps, where the flow's last report had read +4.6 and +1.5 ps. Reading the same routed
database three ways showed where the flow and sign-off parted:

=====================================================  ==================  =========================
Timing of engine-27's routed top, slow corner          reference register  arvalid setup slack
=====================================================  ==================  =========================
flow's extraction, both corners loaded                 1,021.8 ps          +15.2 ps
flow's extraction with via resistances, slow alone     1,021.7 ps          +15.4 ps
sign-off's SPEF read into the flow, slow alone         1,072.2 ps          -5.8 ps
sign-off                                               1,070.2 ps          -3.9 ps
=====================================================  ==================  =========================

Two causes
----------

- Extraction. The router's own extraction read 7 to 15% less capacitance on the top's clock nets than
  OpenROAD's, which sign-off uses, on the same DEF with the same rules file (``clock_trunk_3_out``
  15.29 fF against 17.53 fF). Sign-off's clock arrivals came out about 50 ps later, so the port
  budgets, which count from the registers' mean clock arrival, moved with them. Via resistance, which
  the kit's LEF leaves out and sign-off adds, made no visible difference on its own.
- Corners in one session. The SDC takes the register nearest the mean arrival as each port's
  reference. With both corners loaded, that is the register nearest the mean at both at once, a
  different register from the one that sign-off, timing one corner at a time, takes at each corner.

Fix
---

Routed wires are now extracted by OpenROAD from the checkpoint's DEF with the platform's via
resistances (``extract_wires`` in flow/common.tcl), in the final stage of every level and in the top's
ECO rounds. The partitions' routed DEFs did not change (byte-identical); their SPEF and timing views
did, and the top is built again on the new views. The top's setup and hold are then repaired in rounds
that each load one corner (flow/top_close.tcl).

Runs
----

=========  ==========================================================  ================================
Run        Closing rounds                                              Result, each corner timed alone
=========  ==========================================================  ================================
engine-28  setup at slow, then hold at fast with 190 ps delay cells     -52.8 ps setup at slow (sign-off
                                                                        -51.5 ps) on port 0's read data
engine-29  hold, setup, hold; the hold rounds pad one BUFx2 a pass      a units slip (slack limits given
                                                                        in seconds) left both rounds idle
engine-30  as engine-29, mended                                         +10.3 ps setup, +3.0 ps hold;
                                                                        4 clock pins over 80 ps at slow
engine-31  engine-30 with a 90 um trunk step and clock wires cut at     clock latency up from about
           80 um                                                        1,050 to 1,332 ps at slow;
                                                                        -23.1 ps setup; 5 clock pins
                                                                        still over 80 ps
engine-32  engine-30 with the slow clock nets' drivers resized in the     +10.1 ps setup, +3.0 ps hold;
           ECO round, a repeater only where the driver was the          4 clock pins still at 82 to
           trunk's buffer already                                       85 ps at slow
engine-33  engine-32 with a repeater on every slow clock net longer     +10.6 ps setup, +3.0 ps hold;
           than 70 um                                                   no clock pin over 80 ps
=========  ==========================================================  ================================

engine-28 showed the ping-pong between the corners. The setup round took hold buffers out of port 0's
read-data inputs, the hold round put them back as HB4 delay cells (73 ps at the fast corner, 190 ps at
the slow one) on ends that missed by a few picoseconds, and the slow corner then missed by 52.8 ps.
From engine-30 on, a hold round pads only the ends under 3 ps, one BUFx2 (about 10 ps at the fast
corner) a pass; the setup round first takes out hold cells on each end that misses, largest first,
only where the last fast round's hold slack through the cell stays above 3 ps after its fast delay
(taken as 0.6 of its slow delay), and its repair then removes no buffer.

Sign-off read engine-28 as the flow's one-corner sessions did: -51.5 ps of setup on the same end,
and two data pins over 160 ps on one of the HB4 cells, which engine-30 no longer uses.

Clock transition
----------------

Sign-off's timer does not hold the pins inside the clock tree to the constraints' clock-path limit
(80 ps): on engine-30 OpenROAD's ``report_slews`` read 106.7 ps at ``wire12418/A`` at the slow
corner, and sign-off's electrical check listed no clock pin. The skew check now measures it
(``clock_slew``). On engine-30 four pins were over 80 ps at the slow corner (106.7, 93.1, 90.4 and
85.9 ps) and two at the fast one: a repeater chain from the north band to lane 0's south root, the
west trunk's last 114 um leg, and lane 1's landing root's 110 um wire to its tree.

engine-31 tried shorter trunk steps and shorter clock wires everywhere. The extra buffers added about
280 ps of latency, which the 5% derates turn into about 30 ps of lost window on every port path, and
setup then missed by 23.1 ps. It was dropped. engine-32 keeps engine-30's tree and, in the ECO round
before the branches are balanced again, gives each clock net whose loads exceed 72 ps the trunk's
buffer as its driver, or a second such buffer midway where its driver is one already.

engine-33
---------

engine-33 is built from commit ed3b225. The ECO round resized 8 clock drivers and added 9 repeaters,
and the closing rounds then added 358 hold cells at the fast corner, took 50 out for setup at the slow
corner and added 5 more:

::

    13_close_hold   hold  -22.8 ps -> +2.6 ps at fast, 358 cells
    13_close_setup  setup -20.6 ps -> +10.6 ps at slow, 50 hold cells taken out
    13_close_last   hold   +2.6 ps -> +3.0 ps at fast, 5 cells

``make checks`` on its final netlists and parasitics and the partitions' (the partitions' SPEF from
OpenROAD's extraction since commit 5b8e38d):

=================================  ===========================  ==================================
Check                              engine-27                    engine-33
=================================  ===========================  ==================================
flat setup, func, slow             -8.2 ps                      -0.2 ps (2 port ends, TNS -0.4)
flat hold, fast, every mode        +3.2 ps                      -5.4 ps (axi0_araddr outputs,
                                                                TNS -35.2)
boundary skew, lane 0 / lane 3     52.1 / 41.3 ps               33.6 / 42.8 ps (limit 20)
boundary hold, lane 0 / lane 3     21.6 / 18.3 ps               2.9 / 3.2 ps
skew across the hierarchy          79.7 / 76.6 ps               90.4 / 87.6 ps (limit 100)
clock slew, top, slow / fast       not measured                 76.2 / 69.7 ps (limit 80)
hold cells, top                    8.33%                        7.56% (8,733 cells)
SLVT share, engine                 3.3%                         3.4%
=================================  ===========================  ==================================

Every flat miss is on a port path. The flat timing reads the same SDC, whose port budgets count from
the register nearest the mean clock arrival, and flat that mean includes the partitions' 40,841
registers, so its reference is not the one that the top's sign-off (and the flow's rounds) use on the
partitions' views. The flow's rounds keep 10 ps of setup and 3 ps of hold in hand at the top's own
reference, which did not cover the difference. The scan shift passed on every chain of the top (8
chains) and the floorplan check on the routed top passed every item.
