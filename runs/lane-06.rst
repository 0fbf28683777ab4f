lane-06 to lane-08: seven runs, then eight at the derived outline
==================================================================

The floorplan now finds the run buffers by master and by the run index in their instance names, and
places each by the bits of that index: bit 2 picks the channel (runs 0-3 west, the others east), bit 1
the row, and bit 0 the side of the channel. A run whose first-level node has no second run takes the
outer column. lane-06 and lane-07 were routed on the seven-run RTL, with seven buffers. The RTL then
stayed at eight runs, since its seven-run workload took in only 2.30 records per cycle, and lane-08 is
the eight-run lane at the outline derived from the routed areas. Each run takes about 2 minutes from
the netlist to the GDS and views on 4 threads.

Seven runs
----------

Run 6 stands alone in the outer east column of the lower row, so the middle of the lower row is free
of memories. The placer put the drop stage and output registers in that gap, under the root.

The first outline came from lane-05 scaled to seven runs. Its cells and taps (18,425 - 12,449 =
5,976 um2) were scaled by the cell area of a trial synthesis at seven runs (3,905 against 4,172 um2, a
ratio of 0.936) to 5,594 um2, which with 10,893 um2 of memories needs a core of 32,975 um2 at 50%,
164.2 um tall. The split partition needed 160.4 um, and both took 164.16 um. lane-06 came to
16,181 um2, 49.7%. On that area a lane needs a core 161.1 um tall and the split partition 159.3 um, so
lane-07 was routed at 162.0 um and came to 16,176 um2, 50.4%. Both routed without a marker and met
timing with margin.

Eight runs
----------

lane-05's 18,425 um2 need a core of 36,850 um2 at 50%, 183.4 um tall, and split-04's 28,147 um2 at 52%
need 180.3 um. Both partitions stand in one row of the strip and take one height on the 2.16 um grid
of the macro origins. At 183.6 um (core 181.44 um) the two come to 50.6% and 51.7%, at 185.76 um to
50.0% and 51.1%. We took 183.6 um, which keeps each within 0.7 points of its target and the strip
nearer 6:1. lane-08 measured 18,485 um2, 50.7%, so the outline stands.

Problems and fixes
------------------

The split partition's seven-run route (split-05.rst) showed input hold margin lost between global
route and the extracted wires. The detailed route now reads the constraints again on the extracted
wires and repairs hold to the 10 ps margin before the changed nets are routed again. In the lane this
added 499 hold buffers on scan shift paths, and hold went from +11.4 ps at global route to +15.7 ps
at the end of the flow. The lane's hold buffers take 194 um2, 3.3% of its cell area (lane-05: 157 um2,
2.7%).

The first sign-off run of lane-08 passed every check but ``gatesim``, whose directed test could not
load its case file:

::

    FAIL  gatesim      20 of 22 items passed, 1799 s
            fail synth/test=directed: fails from seed1, seed2, seed3, ones: %Error:
                 tests/cases/directed.hex:8193: $readmem file address beyond bounds of array

The case files and the testbench were being changed in the checkout while the run went on, and the
simulation read a new case file with the old testbench. Run again alone on the committed pair,
``gatesim`` passed 22 of 22 items, and a second whole run on the same layout gives SIGNOFF PASS. The
first run was made with ``--record``, since the outline and the cell count moved the recorded figures,
and the second compares its 18 figures with them.

Results
-------

Routed timing of lane-05 and lane-08 is sign-off's, on extracted wires with propagated clocks, and that of
lane-06 and lane-07 the flow's own at its last stage. lane-05 kept the placement of lane-02, whose
placed figure is given.

========================  ==========  ==========  ==========  ==========
Figure                    lane-05     lane-06     lane-07     lane-08
========================  ==========  ==========  ==========  ==========
FAN_IN                    8           7           7           8
outline (um)              203 x 172   203 x 164   203 x 162   203 x 184
stage reached             14_final    14_final    14_final    14_final
router markers            0           0           0           0
setup WNS, placed (ps)    +98.7       +69.8       +63.6       +109.6
setup WNS, routed (ps)    +50.2       +57.9       +58.5       +50.3
hold WNS, routed (ps)     +9.9        +11.3       +11.4       +14.8
area (um2)                18,425      16,181      16,176      18,485
utilisation               54.0%       49.7%       50.4%       50.7%
hold buffers (um2)        157 (2.7%)                          194 (3.3%)
drop, sign-off            0.30%                               0.29%
power (mW)                45.0                                44.9
========================  ==========  ==========  ==========  ==========

lane-08 passes every check of the second run (SIGNOFF PASS, 28 checks): bench, coverage, mutants,
gate simulation, equivalence with synthesis and with the RTL, structure, placement, routing, DRC
(34,197 markers only in 10 rules that stock blocks break too), LVS, grid, drop, power, crossings,
clocks, every constraint check and the record. The tree has 152 buffers, 20.8 ps of skew and 227 ps
of mean latency at the slow corner. The worst setup path is again the descriptor input, and the worst
hold path a scan shift path at the fast corner:

::

    slack setup/func/SS 0.050275 ns, desc_valid to u_descriptor/entry_valid[1]$_DFFE_PP_/D
    slack output_setup/func/SS 0.092467 ns, g_leaf[0].u_leaf/segment_open$_DFFE_PP_/QN to scan_out[3]
    slack hold/func/FF 0.014798 ns, g_leaf[1].u_leaf/next_data[192]$_DFFE_PP_/QN
          to g_leaf[1].u_leaf/next_data[190]$_DFFE_PP_/SI
    port_skew/func/SS/clk 0.007496 ns (at most 0.05555); 0 of 742 port registers over
    slew/func/TT 42.085 ps (at most 60); 0 of 9309 pins over

The floorplan check passes on the routed layout but for the chains, which it cannot follow through
the repair buffers (lane-03.rst). The shift simulation passes on all four chains of lane-08 (2,327,
2,327, 2,327 and 2,326 flops, 7 s). The excerpt of the sign-off report is in ``lane-08-signoff.txt``.

Not checked
-----------

- lane-06 and lane-07 were not signed off: the RTL they were built from is not the design's.
- Hold at B0's 10 ps uncertainty, and flat timing with the top.
