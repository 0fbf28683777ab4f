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

Sign-off
--------

The full run (engine-26_signoff.txt) was ended by the machine's memory limit during DRC, with other
sign-off runs beside it. What it had printed:

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
lock, design, size, structure, bench,    pass; structure with the 38 constant outputs and the two
coverage, placement, gatesim, grid,      rlast inputs allowed
mutants
crossings                                pass but for the pending row, which is gone: the reset
                                         crossing passes with the synchronisers' new bypass
lvs                                      pass but for the pending rows, which are gone: no short
                                         and no open, now that the top's GDS merges the layouts
                                         it was built on
equiv, rtl                               stopped: [[inserted]] ports name top ports only
=======================================  ==========================================================

Its slow-corner timing showed the seven scan inputs 207 to 315 ps short of setup in the functional
mode, where no flop takes its scan input. The functional constraints now leave that setup to the
shift mode (10 ns) and keep the hold check, as the flow already did. A second run on the same layout,
with the partitions' scan inputs held low for the equivalence checks, gave:

- equiv and rtl pass, so their pending rows are gone.
- power passes: sign-off's extraction and timer now read the layout on every corner, so the empty
  parasitic section of engine-24 (STA-1670) came from its split pins that had moved, not from the
  router.
- Worst slack in the functional mode: +3.5 ps of setup and +19.1 ps of hold at the slow corner,
  +161.5 ps and +0.07 ps at the fast corner. Shift and capture pass with at least +2.5 ns of setup,
  and their hold is that of the functional mode.
- The verdicts of parasitics, slack, clocks, electrical, sdc, constrained, exceptions, corners, ir,
  routing, macros and levels were not yet printed when this was written, and DRC did not run.

Open
----

- Setup misses by 3.6 ps on the flow's extraction, and meets by 3.5 ps on sign-off's.
- Hold at the fast corner has 0.07 ps in hand at sign-off, against the flow's +3.9 ps.
- The layout was built before the functional constraints changed, so make takes the top again from its
  floorplan; the flow itself already left the scan inputs' setup out.
- Within each branch the facing registers' means lie within 19 ps of the partition's registers, but
  single registers reach 28 ps (lane 1's north root spans 1,015 to 1,045 ps).
- The clock is about 1,000 ps deep at the slow corner, so the ports' 10% derate gap is still padded.

engine-27
---------

The functional constraints then left the scan inputs' setup to the shift mode (commit 5c93271), and
the top was built again from its floorplan with the same scripts as engine-27. Its detailed route and
ECO ended with no violation at +4.6/+1.5 ps on the flow's extraction, with 9,847 hold cells (8.33% of
the top's cell area). ``make checks`` on its final netlists and parasitics, with the partitions',
read -8.2 ps of setup at the slow corner flat across the hierarchy, +3.2 ps of hold, 79.7 ps of skew
across the hierarchy at the slow corner, and 52.1 and 41.3 ps of boundary skew at lanes 0 and 3
against 20 ps. Its sign-off run was still going when this was written.
