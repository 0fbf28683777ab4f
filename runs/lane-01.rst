lane-01: first placement of the lane
====================================

The lane RTL of commit 7b061cd synthesized to 27,842 cells with 9,307 flops, 1,129 clock gates and the
eight run buffers. We took it through floorplan, scan swap, pins, taps, power grid, global and detailed
placement and repair. The whole run takes about 30 s on 4 threads.

The floorplan, pins and power grid were first brought up on a netlist of the eight memories alone.
Those runs placed the buffers as the plan says: two rows of four, each pair of columns facing a 34 um
logic channel (MY on its west side, R0 on its east side), a 35 um middle band between the rows, 21 um
at the south edge for the output stage and the write pins in the middle band of the east edge.

Problems and fixes
------------------

- The hold strips along the ports were first partial blockages at 50% density. Detailed placement then
  failed its own check on the 610 taps under them. They are now soft blockages, which keep
  global placement out and still let later hold buffers be legalised into them.
- Synthesis tied the test enable of all 1,129 clock gates to a tie cell, so the gated flops would get no
  clock in shift. The scan stage now traces each gate's test enable back through buffers and, where a tie
  cell drives it, moves it to `scan_en`. The cause is in synthesis, which takes the functional mode's
  `set_case_analysis 0` on `scan_en` as a constant.

Results
-------

=============  ==========  =========  ========  =========
Stage          Area (um2)  WNS (ps)   TNS (ps)  Hold (ps)
=============  ==========  =========  ========  =========
2_floorplan    16,930      +34.9      0         -17.3
3_scan         17,608      +9.1       0         -4.1
7_gpl          18,125      +90.3      0         -2.3
8_dpl          18,125      +93.0      0         -2.3
9_repair       18,132      +86.2      0         -2.3
=============  ==========  =========  ========  =========

Before placement the figures have no wire load and are only a check of the constraints. The worst
register path after repair is the root node's compare into its head register:

::

    Startpoint: u_tree/g_node[7].u_node/head_data[130]$_DFFE_PP_
    Endpoint: u_tree/g_node[3].u_node/head_data[91]$_DFFE_PP_
    ...
       4    6.2   31.0   34.7  654.7 v u_tree/_3779_/Y (OA21x2_ASAP7_75t_SL)
      30   24.5   45.3   46.7  701.4 v u_tree/rebuffer5993/Y (BUFx5_ASAP7_75t_SL)
    ...
                                     104.5   slack (MET)

The compare takes about 650 ps of 24 gates, and the select fans out through three buffer stages to the
256 data muxes. The closest endpoints are a descriptor input into `entry_valid` (86 ps) and the
`credit` outputs (94 to 104 ps), which have the port budget of 778 ps outside.

The trial global route found 9 gcell edges one track over their adjusted capacity and none over their
full capacity. All lie on the pin edges of the buffers in the middle columns (x = 68 and 134 um), at the
height of the lower row.

The placed design uses 5,683 um2 of cells against the plan's 5,000, so the utilisation is 53% against the
50% target before the clock tree and hold repair. At the target the lane would need about 36,500 um2 of
core, 4% more than the present outline. The outline is to be recomputed at RTL freeze.

Not checked
-----------

- Hold is untouched until the clock tree is built. The fast corner misses XOR and XNOR arcs that the
  kit's FF library words differently from the SS one, so fast-corner hold through those
  cells is not yet trustworthy.
- Nothing is routed, so there is no DRC count and the wires are estimates.
- The scan chains are not stitched. Every SDFH takes its own output as scan input until then.
