lane-03 to lane-05: first routing of the lane
=============================================

We took the placed lane of lane-02 on through the new stages: scan stitching, clock tree with timing
and hold repair, global route, detailed route with a repair on the routed wires, fill, GDS, views and
the drop check. The whole flow from the netlist to the GDS takes about 1.5 minutes on 4 threads, so
every idea was tried on the full run. Sign-off then took 30 to 50 minutes.

Choices
-------

- Scan: four chains of 2,326 or 2,327 flops, each in a strip of equal count, walked down the west half
  and up the east half of its strip in bands of ten rows, so that it starts and ends near its ports on
  the north edge. The chains come to 3,300 to 3,600 um of scan wire each. The order is written to
  ``build/mrg_lane/scan_chains.txt``.
- Clock tree: LVT buffers (BUFx4, BUFx8, BUFx12f, BUFx16f at the root), a skew limit of 50 ps of the
  80 ps allowed, and clock wires estimated on M5. The tree has 152 buffers, six levels and 120 leaf
  buffers for 9,309 sinks behind 1,129 clock gates, with 241 to 257 ps of latency at the slow corner.
- SRAM clocks: the eight buffers come off the clock while the tree is built. Each then gets a BUFx8 of
  its own, fed by the net that feeds its nearest leaf buffer (3 to 16 um away), so that it is clocked
  with the registers around it. The one 16 um away also gets a BUFx4 beside the leaf, as every SRAM
  beyond 15 um does (split-03.rst).
- Hold margin: 10 ps over the 5 ps uncertainty. It covers the 5 ps that B0 adds, or the 4 to 6 ps by
  which hold inside a block can read worse in flat timing than alone.

Problems and fixes
------------------

The scan enable was left free after the tree, so that the chains' shift paths get hold repair. With the
functional constraints' 778 ps input budget on ``scan_en``, the tree stage then reported -85.6 ps and
-321,326 ps of TNS at the SE pins of the flops and clock gates. No mode times a change of the scan
enable, which is a constant in each of them, so the flow now puts a false path on it once the case
analysis is lifted. Of the 566 hold endpoints repaired at the tree, 95 were SI pins.

We tried feeding each SRAM one tree level higher, ahead of the registers, to help its input hold. It
clocked the SRAMs about 100 ps before the registers at the slow corner and saved 22 of 1,249 hold
buffers, since the SDFH clock-to-QN (41 ps at the fast corner) already covers the SRAM's 50 ps hold
with 17.8 ps to spare. That skew is outside the plan's 80 ps, so the SRAMs stay at the leaf level.

lane-03 reached detailed routing with 8 router markers, all metal spacing between the two buffers of the
middle columns, which stand back to back:

::

    violation type: Metal Spacing
        srcs: inst:u_buffers/g_run\[3\].u_sram/u_macro inst:u_buffers/g_run\[6\].u_sram/u_macro
        bbox = (101.5060, 21.6000) - (101.5200, 68.4000) on Layer M1

Their blockages stood 14 nm apart on M1 to M4 after the origins were snapped to the site grid. The
floorplan now keeps 0.216 um between memories that stand back to back, in the lane's middle columns
and the split partition's fence pairs. lane-04 routed with no marker.

Sign-off of lane-04 failed ``electrical`` on four inputs that meet logic with no buffer between:

::

    FAIL  electrical   18 of 19 items passed, 412 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: desc_valid, out_ready, rst_n, wr_valid

Placement repair had taken out the buffers that synthesis put on them. The tree stage now gives every
switching input that meets a gate other than a buffer or flip-flop a BUFx4 of its own, under
dont_touch so that the later repairs keep it. lane-05 passes the check.

Results
-------

Timing is sign-off's, on extracted wires with propagated clocks. The flow's own figures at the final
stage were within 6 ps of them.

========================  ==========  ==========  ==========
Figure                    lane-03     lane-04     lane-05
========================  ==========  ==========  ==========
stage reached             13_drt      14_final    14_final
router markers            8           0           0
setup WNS (ps)            +64.9 (GR)  +53.4       +50.2
hold WNS (ps)             +10.8 (GR)  +10.7       +9.9
clock skew (ps)                       22.9        19.4
port register skew (ps)               11.7        11.8
clock slew at TT (ps)                 41.6        41.0
cell area (um2)                       5,861       5,876
utilisation                           54.0%       54.0%
hold buffers (um2)                                157 (2.7%)
drop, flow's check                    0.44%       0.39%
drop, sign-off                                    0.30%
power (mW)                                        45.0
sign-off failures                     electrical  none
========================  ==========  ==========  ==========

lane-03's figures are the flow's at global route. The worst setup path of lane-05 is the descriptor
input into ``desc_ready``, and the worst hold path a scan shift path at the fast corner:

::

    slack setup/func/SS 0.050168 ns, desc_valid to u_descriptor/desc_ready$_DFF_P_/D
    slack output_setup/func/SS 0.13884 ns, u_buffers/credit[2]$_DFF_P_/QN to credit[2]
    slack hold/func/FF 0.009894 ns, u_tree/g_node[3].u_node/spare_data[149]$_DFFE_PP_/QN
          to u_tree/g_node[3].u_node/spare_data[187]$_DFFE_PP_/SI
    port_skew/func/SS/clk 0.011785 ns (at most 0.05555); 0 of 743 port registers over

lane-05 was signed off three times on the same layout. The first run stopped at the bench, whose
engine testbench needs the split partition's fence memory, which the lane's configuration did not name
yet. Once it did, every check passed but ``record``, because the figures recorded on the first run
lacked the bench's and power's four. We added them to ``signoff.csv`` from that report, and the third
run gives SIGNOFF PASS: bench, coverage, mutants, gate simulation, power and drop on the bench's
workload, equivalence with synthesis and with the RTL, placement, routing, DRC (33,729 markers only in
rules that stock blocks break), LVS, grid, crossings, clocks, every constraint check and the record.
The excerpt of that report is in ``lane-05-signoff.txt``.

Not checked
-----------

- No shift simulation has run through the chains. The floorplan check finds no chain on the routed
  layout, since it follows the chains only from one SI pin to the next, while the repairs put buffers
  and inverter pairs on them. A trace of our own through those cells found all four chains from
  scan_in to scan_out, with 2,326 or 2,327 flops each, in the order of ``scan_chains.txt``.
- Hold at B0's 10 ps uncertainty, and flat timing with the top.
