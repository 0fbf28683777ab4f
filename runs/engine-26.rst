engine-26: the top routed on the final eight-run partitions
==========================================================

engine-26 is the top from synthesis to a routed database on the partitions' views at the 183.6 um
outline (lane-08 and split-07), with the clock of engine-25 and an ECO round after the detailed route.
The die is 1,224.1 x 217.1 um. The views were copied into build/mrg_engine/views before the floorplan
(views.sha256 lists them), and every later stage and the GDS merge read those copies.

Note that the make call that took the top to global route also rebuilt both partitions from their
floorplans, because flow/common.tcl had been edited a moment before, while the partitions' own
sign-off was running. The scripts' partition behaviour did not change, and the top was built on the
views that this rebuild wrote.

Placement to detailed route
---------------------------

Synthesis gave 37,002 top cells. The top placed at +94.7 ps and met hold after the tree and after
global route, with no gcell edge over its capacity:

::

    Landing lead 40.1 ps, 4% of the latest branch at 1014.3 ps (slow corner)
    u_lane0  pin  796.7 + insertion 225.1 = 1021.8 ps, north 535 at 1009.5, south 530 at 1007.2, landing 338 at  982.4
    u_split  pin  817.6 + insertion 204.8 = 1022.4 ps, north 2351 at 1035.2

The detailed route ended with no violation after its first call.

ECO round
---------

On the final extraction the routed top missed setup by 18.4 ps, on read-port inputs of port 0, whose
hold cells and 40 ps lead leave a narrow window. The south roots also came out about 70 ps earlier
than the tree stage had estimated, because their wires around the partitions are faster routed than
estimated, and the hierarchy's skew read 116.1 ps at the slow corner against 100.

The round (flow/top_eco.tcl) balances the branches again on the extracted wires, which put three or
four delay cells ahead of each south root, repairs setup with 10 ps in hand, and puts delay cells
ahead of the four hold ends left under 3 ps. Only the 697 nets of new, resized and moved cells are
routed again:

::

    u_lane1  pin  807.4 + insertion 225.1 = 1032.5 ps, north 3139 at 1028.8 (1015.0 to 1044.9),
             south 533 at 1040.7 (1037.2 to 1044.7), landing 183 at  997.6, delay cells ... south 3
    [INFO DRT-0199]   Number of violations = 0.

Two earlier versions of the round failed. One extracted the wires and timed them before reading the
constraints again, and so left the port budgets on the placement's clock arrival: it saw 96 ps of hold
that the final report did not. Another let hold repair pad every end to 3 ps, and it added 3,271 cells
for three ends, which took the top's hold cells to 11% of its cell area.

Results
-------

=================================  ==================  ==================
Figure                             engine-24           engine-26
=================================  ==================  ==================
router violations                  35                  0
setup WNS/TNS, final extraction    -0.6 ps (flow's     -3.6/-17.1 ps
                                   timing extraction)
hold WNS, final extraction         +7.5 ps             +3.9 ps
cells (top's own)                  69,390              59,449
hold cells                         19,388              9,091 (736 um2,
                                   (1,643 um2)         7.51% of 9,806 um2)
skew across the hierarchy,         not measured        91.3 / 65.5 ps
slow / fast                                            (limit 100)
drop                               0.81%               1.69% (limit 2%)
=================================  ==================  ==================

The hold and skew figures are those of make checks-areas and make checks-skew on the final netlists
and parasitics of all three levels. The drop rose with the taller die, whose M7 straps are longer
between the 30 um feed points.

Open
----

- Setup misses by 3.6 ps on the flow's extraction. Sign-off's extraction decides.
- Within each branch the facing registers' means lie within 19 ps of the partition's registers, but
  single registers reach 28 ps (lane 1's north root spans 1,015 to 1,045 ps).
- The clock is about 1,000 ps deep at the slow corner, so the ports' 10% derate gap is still padded.
