engine-38: the top routed on the boundary store
===============================================

The top was built by make from synthesis to GDS at commit f254aa9 (``make route-mrg_engine``, 4 threads
a stage), on lane-10 and split-10. Lane-10 is the lane of signoff-07, rebuilt here from its floorplan
with a byte-identical final DEF; split-10 is the split partition of bd6230e, whose RTL takes boundary
requests and the job's lengths one run a cycle (run record store-01).

Two flow changes went in first. Setup repair after the clock tree keeps the buffers that placement's
repair put in (commit f75283b): removing them for area had taken the buffer chain of the raw ``rst_n``
to lane 3 with it, and the path ended the clock tree stage of a7c0a6c's flow 558.3 ps over its bound.
The top's bound on the raw reset at the partitions' reset pins stops 100 ps short of the period
(commit f254aa9), since the partitions' timing models give ``rst_n`` a negative setup and engine-37's
flat check had found that path 19.5 ps over. The west region is now lifted at the end of global
placement (commit 9e287f8).

A first run on bd6230e's RTL, with the reset bound then tried at 250 ps short of the period, reached
global routing at -139.2 ps, on that reset path (lane 3's own path from pin to synchroniser takes under
50 ps, so 100 ps was taken instead) and on the job controller's choice of the lowest missing boundary
(-38.5 ps). Both were mended before this run.

Results
-------

=====================  ==========  ==========  ======================================================
Stage                  Setup (ps)  Hold (ps)   Notes
=====================  ==========  ==========  ======================================================
9_repair               +91.0       -6.1        estimated wires, ideal clocks
11_cts                 +8.1        +10.0       4,941 hold buffers in the stage's hold repair
12_grt                 -26.0       +10.7       no gcell edge over its tracks; 10,919 hold buffers
                                               for 848 ends, worst ``rec2_data[249]`` at -40.0 ps
13_drt                 -1.7        +8.1        0 router violations
ECO round              -35.5       -41.1       extracted, both corners
hold round (fast)      +129.1      +1.1
setup round (slow)     +7.1        +17.4       102 buffers taken out
last hold round        +129.1      +3.0        at the fast corner
clean round                                    0 router violations left
14_final               +5.8        +0.1        the flow's own figures
=====================  ==========  ==========  ======================================================

The flow's drop check gives 1.78% (VDD) and 1.76% (VSS) at the split partition, against 2%. The die is
1,226.7 x 217.08 um, as engine-37's.

Own checks
----------

``make checks`` and ``make scan-shift`` on this layout:

- Flat timing passes setup and hold in every mode at both corners: func at the slow corner +6.2 ps
  setup (the scan hops and the raw reset into lane 3 among the paths), func at the fast corner +2.8 ps
  hold.
- Boundary skew fails as in earlier layouts: -31.3 ps at lane 0 and -24.3 ps at lane 3 against 20 ps,
  from the output stages' registers to the lanes' output clock gates. The landing pairs come to 29.7 and
  29.8 ps against 50 ps, and boundary hold passes (+7.4 and +4.7 ps).
- Clock skew across the hierarchy passes at the slow corner (95.8 ps) and fails at the fast corner by
  0.3 ps: 100.3 ps from ``u_split/u_record_search/probe_key[124]`` (686.8 ps) to
  ``g_output[1].u_output/spare_data[146]`` (787.2 ps). Clock transition passes (74.4 ps worst).
- Hold cells at the top take 1,375.9 um2 in 16,824 cells, 12.76% of its 10,780.3 um2 of cells, against
  under 10% (lane 3.44%, split partition 6.12%).
- The plain channels (9.91 and 9.94 um) and the SLVT share (3.7%) pass, and so does the scan shift of
  all 8 chains.

Hold cells
----------

Of the 16,152 DEF components named hold<N> (the area check counts 16,824 cells of that name in the
netlist), 7,382 stand in the south band beside the output stages, and most of the rest in the port
channels and at their north ends. Global routing padded 848
ends with 10,919 of them, the record stream outputs among the worst. On the final wires those outputs
hold with room to spare. At the fast corner ``rec1_data[10]`` has four hold cells and 66.2 ps of hold
slack (arrival 833.7 ps, required 767.5 ps), where about 12 ps would remain without them. The port
reference of global routing's session, taken from its own clock arrivals, lay later than the extracted
one. The next step is a hold round that removes hold cells from ends that keep their margin without
them, as a scripted stage on the routed database; it was not written in this session.

B0 on this layout
-----------------

``make eco-mrg_engine`` built B0 on this layout with the partitions' B0 views: 456 changed instances of
69,352 (0.66%, against 4%) and no router violation, but it fails on two counts. Its last slew round ends
at -12.1 ps setup at the slow corner (-14.8 ps and -0.9 ps hold in the final stage's session of both
corners), and the frozen layout check fails::

    FAIL taps: moved or changed TAP_TAPCELL_ROW_29_7848, TAP_TAPCELL_ROW_771_9565

Every tap of the top's A0 database is PLACED rather than locked (10,184 in the final DEF). The B0 rounds
restore the status that they found, so the top's taps stay movable, and two moved by 0.1 um. The likely
cause is the open item that the shared ECO placement leaves the cells that it locked as placed, which
the top's A0 closing rounds share; the stage at which the taps lost their lock was not traced. The A0
flow must leave the taps locked, which changes A0's database; it was not done in this session, and B0's
sign-off was not run.

Not run here
------------

The top's A0 sign-off is in run record signoff-08.
