engine-24: the top's first routed database and sign-off run
===========================================================

engine-24 took engine-23's global route (record engine-20) through detailed routing on M2 to M7, fill,
the final database, DEF and GDS, and ran the sign-off command on it in full. It is the first top
layout with wires, and the partitions in it are the routed views that stood at the time.

Detailed route
--------------

The router's first call ended after 20 rounds with 35 violations, mostly end-of-line spacing and
shorts on M2 and M4. Most lie in one knot of the north band over the west edge of lane 1, where the
global route had its last crowded gcell edges, and six more places hold the rest:

::

    Violations left: 8 Lef58EolKeepOut on M2, 7 Short on M2, 6 Short on M4, 4 Lef58SpacingEndOfLine on M2,
      2 Cut Spacing on V3, 2 Lef58EolKeepOut on M4, 2 Lef58EolKeepOut on M6, 1 Lef58SpacingEndOfLine on M4.
      12 at ( 292.53 200.21 ) - ( 293.48 201.34 ): more nets than tracks
      5 at ( 293.10 190.73 ) - ( 293.21 191.21 ): more nets than tracks
    [WARNING DRT-9910] 35 violations are left after 20 rounds; this call does not close the route.

A second call on those wires swung between 22 and 352 violations over six minutes and was stopped, so
the database is the first call's. The stage script now takes a stop file, so that such a call can end
with its wires saved. The call took 34 minutes on four threads.

On the router's extracted wires the top met hold and missed setup by a hair:

======================  ================  ================
Figure                  Global route      Detailed route
======================  ================  ================
setup WNS (ps)          -56.4             -0.6
setup TNS (ps)          -535.5            -0.6
hold WNS (ps)           +10.3             +7.5
router violations       n/a               35
cells                   69,390            69,390
======================  ================  ================

The final extraction refuses a layout that still has shorts (27 nets touch another net's metal), so the
flow wrote the final database, DEF, netlist and GDS but no SPEF of its own. The drop check extracts
for timing instead, which only warns of them.

Drop
----

The chip's M8 straps are modelled as feed points where they cross our M7 straps, every 30 um along each
of them (791 points on each supply net). Each partition draws its own run's total (lane 46.2 mW, split
57.6 mW at the typical corner and 0.2 toggles per cycle).

::

    PASS ir_drop: 0.81% (5.66 mV) against 2.0%

The same points are the sign-off configuration's power sources.

Sign-off
--------

The run was started at 20:43 in full and was still going (DRC, routing, macros, mutants, levels and the
record check) when this record was written. Its results so far are in engine-24_signoff.txt, and each
failing item is listed as pending.

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
lock, design, size, bench, coverage,     pass
placement, gatesim, grid
structure                                38 constant read-port outputs and the two rlast inputs not
                                         listed as allowed
equiv, rtl                               the 20 partition scan inputs, tied low by synthesis, are now
                                         driven by the chains
crossings                                the raw core reset seen reaching band registers
lvs                                      642 shorts and 650 opens, mostly at the split partition's
                                         north-edge pins
power, ir, parasitics, slack, clocks,    not run: sign-off's extraction left net _04191_ (a split
electrical, sdc, constrained,            pin) without connections, and its timer refuses the file
exceptions, corners
=======================================  ==========================================================

The LVS figures have one main cause. The top was placed and routed on the split partition's views of
19:38, and its GDS merges the split's layout of 19:54, written after the split's own floorplan changed
and its pins moved. The top's wires then stop short of the split's north-edge pins (for example
`u_split/job_length[4]` on M5 at 620.2, 185.0 um), and the net that the timing checks stop on ends at
such a pin. The top must be taken again from the floorplan on frozen partition views before any of
these figures mean more.

Not checked
-----------

- Flat timing through the partitions. The top reads their Liberty views, and the sign-off command leaves
  paths inside them out.
- Boundary skew against the 20 ps target, which only the flat checks measure.
- Scan shift through the stitched chains, which no run has simulated yet.
