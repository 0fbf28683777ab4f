split-05 to split-07: seven runs, then eight at the derived outline
====================================================================

The split partition's floorplan finds its fence and bracket memories by master and run index. The
north row holds the fences of runs 0-3, the brackets of the two runs beside the centre (the last run
of the west half and the first of the east half), then the fences of the east runs. The south row
holds the other brackets in run order. In each row the memories pair up from west to east, and each
pair faces one channel (MY, channel, R0). A memory left over at the east end faces a channel of its
own, so that the row stays flush with the core at both ends. At eight runs this gives the rows of
split-04 exactly. split-05 and split-06 were routed on the seven-run RTL and split-07 on the
eight-run RTL at the derived outline. Each run takes about 2.5 minutes from the netlist to the GDS and
views on 4 threads.

Seven runs
----------

The north row became fences 0-3, brackets 3 and 4 and fences 4-6, with five channels of 22.9 um and
117 um of free width. The south row became brackets 0, 1, 2, 5 and 6, with three channels of 44 um and
134 um free. Runs 0-3 stay west of the core's middle and runs 4-6 east of it.

The first outline came from split-04 scaled to seven runs. Its cells and taps (28,147 - 23,685 =
4,462 um2) were scaled by the cell area of a trial synthesis at seven runs (2,346 against 2,427 um2, a
ratio of 0.967) to 4,313 um2, which with 20,724 um2 of memories needs a core of 48,148 um2 at 52%,
160.4 um tall. The lane needed 164.2 um, and both took 164.16 um. split-05 came to 24,876 um2,
51.1%, and split-06 at 162.0 um to 24,806 um2, 51.7% (lane-06.rst).

Problems and fixes
------------------

split-05 met hold by +10.4 ps at global route and +9.0 ps after detailed routing, but the final
stage, which reads the constraints again on the extracted wires, reported +2.4 ps on an input:

::

    Startpoint: job_length[91] (input port clocked by clk)
    Endpoint: length_q[91]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     109.8  109.8   clock network delay (propagated)
       0.0  109.8 v input external delay
      15.1  127.6 v hold18579/Y (BUFx2_ASAP7_75t_R)
      11.4  139.1 v hold18580/Y (BUFx2_ASAP7_75t_R)
     123.2  123.2   clock network delay (propagated)
               2.4   slack (MET)

An input's delay counts from the mean clock arrival at the registers, and this port register is
clocked 13.4 ps after that mean at the fast corner. Hold was repaired against the arrival that the
global route's wires gave, and the tree's extracted wires moved it. In split-06 the same inputs
read -1.2 ps on the extracted wires of the detailed route (``job_length[102]``). The detailed route
now reads the constraints again on the extracted wires and repairs hold to the 10 ps margin before
the changed nets are routed again. split-07 holds by +11.8 ps at the end of the flow, with 343 hold
buffers added there.

The worst setup paths of split-05 ran from ``length_q`` through the fence store's adder chain into
``u_fence_store/expected`` (+20.5 ps, 31 cells). At eight runs the record search's divider leads
(split-07 below).

Eight runs
----------

At 183.6 um (lane-06.rst) the rows are those of split-04, with 100 and 101 um of free width, and the
band between the fences and the south row is 43.9 um tall, against 33.1 um at 172 um. split-07 measured
28,323 um2, 52.0%, on the RTL that supports an odd FAN_IN (21,768 cells in synthesis against 21,341 in
split-04). Its trial global route after placement left 116 gcell edges over their adjusted capacity,
each with free tracks, and no overflow.

Results
-------

Routed timing of split-04 and split-07 is sign-off's, on extracted wires with propagated clocks, and that
of split-05 and split-06 the flow's own at its last stage.

========================  ==========  ==========  ==========  ==========
Figure                    split-04    split-05    split-06    split-07
========================  ==========  ==========  ==========  ==========
FAN_IN                    8           7           7           8
outline (um)              302 x 172   302 x 164   302 x 162   302 x 184
stage reached             14_final    14_final    14_final    14_final
router markers            0           0           0           0
setup WNS, placed (ps)                +58.2       +47.2       +54.5
setup WNS, routed (ps)    +43.8       +20.5       +40.4       +51.5
hold WNS, routed (ps)     +11.6       +2.4        +2.8        +12.1
area (um2)                28,147      24,876      24,806      28,323
utilisation               55.2%       51.1%       51.7%       52.0%
hold buffers (um2)        199 (4.6%)                          208 (4.7%)
drop, sign-off            0.46%                               0.57%
power (mW)                79.4                                79.7
========================  ==========  ==========  ==========  ==========

split-07 passes sign-off in full (SIGNOFF PASS, 28 checks): bench, coverage, mutants, gate simulation,
equivalence with synthesis and with the RTL, structure (the 144 unread write data bits are listed),
placement, routing, DRC (53,052 markers only in 11 rules that stock blocks break too), LVS, grid, drop,
power, crossings, clocks, every constraint check and the record. Since the outline and the cell count
moved the recorded figures, the first run was made with ``--record`` and wrote them to ``signoff.csv``,
and a second whole run on the same layout compares its 18 figures with them. The tree has 88 buffers, 18.8 ps of skew and 175 ps of mean latency at the slow
corner. Its worst paths:

::

    slack setup/func/SS 0.051501 ns, u_record_search/divide_count[2]$_DFFE_PP_/QN
          to u_record_search/remainder[16]$_DFFE_PP_/D
    slack output_setup/func/SS 0.086876 ns, write_address[15]$_DFF_P_/QN to scan_out[0]
    slack hold/func/FF 0.012136 ns, wr0_address[1] to write_address[1]$_DFF_P_/D
    port_skew/func/FF/clk 0.009895 ns (at most 0.05555); 0 of 658 port registers over

The floorplan check passes on the routed layout but for the chains, which it cannot follow through
the repair buffers (lane-03.rst). The shift simulation passes on all four chains (901, 901, 901 and
900 flops, 5 s). The excerpt of the sign-off report is in ``split-07-signoff.txt``.

Not checked
-----------

- split-05 and split-06 were not signed off: the RTL they were built from is not the design's.
- Hold at B0's 10 ps uncertainty, and flat timing with the top.
