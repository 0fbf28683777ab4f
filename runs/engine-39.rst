engine-39: the top routed with the scan enable's port buffer and the new closing rounds
========================================================================================

The top was routed again from its clock tree stage on engine-38's placement (RTL of f254aa9, partitions
lane-10 and split-10, 4 threads a stage) to mend what engine-38's sign-off and own checks had found:

- Sign-off's electrical check failed on three pins at 386 ps (SS) behind an inverter on the test-mode
  reset path (``_12716_``, the NAND of ``test_mode`` and the raw reset), which drove 190 um of wire. The
  flow's functional sessions hold ``test_mode`` at 0, so its timer saw no transition there. The routed
  round's repair now frees both test ports first (commit af38d0e). Run record signoff-08 put these pins
  on the scan enable's distribution; they are on the test-mode reset path.
- ``scan_en`` met scan flip-flops' enables with no port buffer. The clock tree stage now gives it one.
- Every top tap was left placed rather than fixed by the closing rounds, and B0's rounds moved two of
  them. The rounds now set the taps fixed after each placement.
- Global routing's hold repair padded ends that met the margin as well: 10,919 buffers on 848 ends.
  The top's global-route stage now has its own script (flow/top_global_route.tcl) that pads only the
  ends under the margin.

Three runs
----------

The first run (af38d0e) ended at -25.3 ps setup in the flow's last report, on port 0's read data into
its landing registers. Those registers are clocked 117 ps before the port reference at the slow corner
and 126 ps after it at the fast corner, where the reference is a register of port 1, so a read-data
path must take about 120 ps at the fast corner and at most about 420 ps at the slow one. On
``axi0_rdata[260]`` three delay cells from the clock tree stage and four pad buffers took 444 ps. The
last fast round had padded ends that the slow round before it had just met.

The second run (319a257) swapped delay cells for pad buffers on ends that missed the setup margin (276
in the first slow round), since a pad buffer costs about 2.4 times its fast delay at the slow corner and
a delay cell about three times, and added a second slow and fast pair. It stopped in the second slow
round with DPL-0033: a swapped cell was held in place by the ECO placement and overlapped its
neighbour. Cells whose master changed now move with the new ones.

The third run (153d8a1) swaps delay cells on every end within 50 ps of the limit, pads hold at the slow
corner as well (two of port 1's scheduler registers, ``skid_valid`` and ``arvalid``, had missed it by 14.5
and 9.5 ps, since only the fast rounds padded), and ends with a trim round at the slow corner. Before
the trim, flat timing read -3.2 ps on ``axi0_rdata[293]``, whose last pad buffer stood far from its
flip-flop (12.1 fF, 68 ps in that stage). The trim gave that buffer a stronger driver.

The stages up to the last fast round were built by ``make route-mrg_engine``. The trim round and the
clean round after it were run by hand with the commands of the make recipe of 153d8a1, on the
database that make had built, and make then built the final stage, the GDS and the drop check. A make
run of the whole recipe at 153d8a1 has not been repeated; every stage of these runs that was built twice
gave the same figures.

Results
-------

=====================  ==========  ==========  ======================================================
Stage                  Setup (ps)  Hold (ps)   Notes
=====================  ==========  ==========  ======================================================
11_cts                 +14.0       +10.1       4,948 hold buffers for 2,340 ends
12_grt                 -0.7        +10.0       4,643 hold buffers for 1,234 ends (engine-38: 10,919
                                               for 848)
13_drt                 +30.9       -14.0       0 router violations
ECO round              -33.5       -52.0       extracted, both corners
hold round (fast)                  -3.4 fast   1,143 pad buffers in 10 passes
setup round (slow)     +10.9       -0.6 slow   11 hold cells out, 1,220 delay cells swapped,
                                               509 pad buffers for slow-corner hold
hold round (fast)                  -2.3 fast   1,124 pad buffers, 10 passes
setup round (slow)     +8.9        +4.2 slow   10 out, 23 swapped, 15 pad buffers
last hold round        +170.9      +2.7 fast   38 pad buffers
trim round (slow)      +6.2        +4.2 slow   one pad buffer strengthened (``hold28759``)
clean round                                    0 router violations left
14_final               +8.0        -6.7        the flow's report, both corners loaded
=====================  ==========  ==========  ======================================================

The flow's final report loads both corners, and its port reference then lies between the two; the
flat check below loads one corner at a time, as sign-off does. The drop is 1.78% (VDD) and 1.76% (VSS)
at the split partition, against 2%.

Own checks
----------

``make checks`` and ``make scan-shift`` on this layout:

- Flat timing passes setup and hold in every mode at both corners: func at the slow corner +6.2 ps
  setup and +4.2 ps hold, at the fast corner +1.6 ps hold.
- Hold cells at the top: 987.8 um2 in 12,656 cells, 9.54% of its 10,352.4 um2 of cells, against under
  10% (engine-38: 12.76%).
- The scan shift passes all 8 chains. The plain channels (9.91 and 9.94 um) and the SLVT share pass.
- Clock transition fails on one pin: ``clock_repeater25967/A`` at 95.4 ps (slow) and 92.2 ps (fast)
  against 80 ps. The routed round put that repeater midway between ``clock_west_2`` and its farthest load
  (58 um from each), but one load, ``clock_delay_8913128``, stands beside ``clock_west_2`` and hangs behind
  the repeater too, and the router laid the 58 um to the repeater on M5 in short jogs. Trials on this
  database: routing the two nets again on M6 and M7 alone left 88.6 ps; moving the repeater a tenth of
  the way back to its driver gave 60.3 ps, with every clock pin under 76 ps, but shifted the landing
  registers of port 0 and left ``axi0_rdata[146]`` at -5.9 ps, behind three delay cells that the slow
  rounds had not swapped. The routed round should put the repeater ahead of the far loads alone.
- Clock skew across the hierarchy fails: 127.6 ps at the slow corner, from port 1's landing registers
  (1,082.0 ps) to lane 1's leaves (1,209.6 ps), and 116.8 ps at the fast corner (engine-38: 95.8 and
  100.3 ps). The landing branches stand about 40 ps ahead of the rest in the routed round's balance
  report.
- Boundary skew: lane 0 now passes (-16.6 ps against 20 ps), lane 3 fails at 26.9 ps (port 1's
  descriptor registers to lane 3's), landing pairs 31.0 and 42.3 ps against 50 ps, boundary hold +7.7
  and +6.3 ps.

Sign-off of this layout is in run record signoff-09.

B0 on this layout (engine-b0-04)
--------------------------------

``make eco-mrg_engine`` built B0 on this layout with the partitions' B0 views: 664 changed instances of
65,296 (1.02%, against 4%), no router violation, and the frozen layout check now passes (10,184 taps
unchanged, since the closing rounds leave them fixed). Its timing fails. ``make b0-timing-mrg_engine``
reads, at B0's limits:

- setup -13.1 ps at the slow corner, ``axi0_arready`` to ``g_port[0].u_scheduler/skid_valid``;
- hold -0.7 ps at the slow corner (``axi1_arready`` to ``g_port[1].u_scheduler/clockgate$_6/ENA``) and
  -0.9 ps at the fast corner (``axi0_rdata[296]``), one end each;
- 3 data pins over 120 ps at the slow corner (``load_slew13774/A`` at 172.4 ps) and
  ``clock_repeater25967/A`` at 95.1 ps, as in A0.

The rounds' own figures: the first hold round left -3.2 ps at the fast corner, the setup round ended at
+5.6 ps, the second hold round at +2.1 ps, and the last slew round at -13.1 ps setup. B0's hold rounds
pad at the fast corner alone, so a slow-corner hold miss at 10 ps stays, and the read ports' ready and
data inputs leave only a few picoseconds between slow setup and fast hold. B0's sign-off of the top was
not run.
