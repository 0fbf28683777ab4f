split-01: first placement of the split partition
================================================

The split RTL of commit 7798ef7 synthesized to 22,380 cells with 3,762 flops and the sixteen memories.
It has no clock gates. The flow placed it in about 50 s on 4 threads.

The memories stand as the plan places them (design review, DR-10). The north row holds the fences of
runs 0-3, the bracket memory of run 3, then those of run 4 and the fences of runs 4-7, with the fence
pairs back to back and five channels of 19.9 um. The south row holds the bracket memories of runs 0-2
and 5-7 with three channels of 33.4 um. Every pin edge faces a channel, and the middle band is 37 um
under the fences and 74 um under the two north brackets.

Results
-------

=============  ==========  =========  ========  =========
Stage          Area (um2)  WNS (ps)   TNS (ps)  Hold (ps)
=============  ==========  =========  ========  =========
2_floorplan    26,745      +85.1      0         -17.3
3_scan         27,019      +67.2      0         -7.1
7_gpl          27,919      -18.1      -18.1     -4.4
8_dpl          27,919      +16.0      0         -6.0
9_repair       27,967      +63.2      0         -6.0
=============  ==========  =========  ========  =========

The search logic is shared by all eight runs, so the placer gathers it in the centre, over the middle
band and the centre channel between the two north brackets, rather than beside each run's memories.
The outer channels hold little more than the memories' read and write registers. The worst path after
repair is the record search's state into a bracket memory's address, through the block offset adder:

::

    Startpoint: u_record_search/state[1]$_SDFFE_PP0P_
    Endpoint: u_bracket_store/g_run[3].u_block/u_macro
    ...
         1    0.7   40.9   56.8  651.6 v _08662_/SN (FAx1_ASAP7_75t_L)
    ...
                              66.4   slack (MET)

The trial global route found 117 gcell edges over their adjusted capacity and none over the full
capacity. They lie on the pin edges that face the centre channels (x = 134 and 169 um in the south row,
233 um in the south-east channel).

The cells take 4,282 um2 against the plan's 3,300, so the utilisation is 55% against the 52% target.
At the target the core would need about 53,800 um2, 5% more than the present outline. As for the lane,
the outline is to be recomputed at RTL freeze.

Not checked
-----------

- Hold, the clock tree and the routed wires, as for the lane.
- Whether the memories on the outer channels would be better turned to face the centre. Their read
  data travels up to 130 um to the shared search logic, and the paths still meet with 60 ps to spare,
  so the plan's arrangement stands.
