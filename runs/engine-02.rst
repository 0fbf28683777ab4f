engine-02: placement regions for the top's units
================================================

The first top placement (engine-01, top RTL of commit ddce176, the split partition still a netlist of its
memories and a few registers) ended at -260 ps after repair. All twenty worst endpoints were in the two
fetch schedulers. Their paths run 480 to 1,080 um on the die and pass 11 to 20 buffers, and the
schedulers' cells lay spread along the north band over 300 to 500 um, one of them partly in the west
region. The register port had left the west region for the north band over lane 1 and the split partition.

::

      -260.2 ps  logic  14  buffers  20  cells 1052 ps  wires 170 ps  route  957 um  g_port[1].u_scheduler/length[48] -> pick_beat_q[10]
      -229.9 ps  logic   8  buffers  16  cells  920 ps  wires 318 ps  route 1084 um  g_port[1].u_scheduler/pick_table_q[0] -> output_address[8]
      -200.3 ps  logic  20  buffers  15  cells 1031 ps  wires 137 ps  route  743 um  g_port[0].u_scheduler/error_table[3] -> error_address[39]

We tried to hold each top unit to its region of the plan's strip with fence regions (INCLUSIVE groups):
the register port in the west region, each output stage in the south band under its lane, the job
controller in the north band over the split partition, and each port's units in its channel together
with the north band over its two lanes.

Runs
----

- engine-02, all units fenced, the port regions each a channel and a band box. Global placement ended
  at an overflow of 0.40, with the fenced cells grown past the room of their fences. Legalisation then
  moved cells up to 407 um, and repair ended at -8.1 ns.
- engine-03, only the register port, the output stages and the job controller fenced, each in one box.
  Placement converged, but the schedulers, no longer able to use the west region, spread further east
  and into the south band, and repair ended at -1.2 ns.
- engine-04, every region one box, the steering in its channel and the rest of each port in the band
  over its lanes. Global placement again ran short of room for its buffers and estimated the routes
  at 136 times the target with 12 million um of wire, against 1.5 million without fences. We stopped
  it.

=========  ==========================  ========  ======================
Run        Fences                      WNS (ps)  Global placement
=========  ==========================  ========  ======================
engine-01  none                        -260.2    converged
engine-02  all units                   -8,148.2  overflow 0.40
engine-03  west, south, centre         -1,214.4  converged
engine-04  all units, one box each     stopped   routes 136 x target
=========  ==========================  ========  ======================

Decision
--------

The top places without fences. The schedulers alone take 1,868 um2 each, against about 300 um2 for the
1,500 cells of the plan, so a port channel with its share of the band holds them only at a density that
the placer cannot reach after it buffers for timing. Fencing the other units took room from the schedulers and made their
paths longer. The cause is the size of the fetch scheduler, and fences are to be tried again once it
fits its channel.

Not checked
-----------

Why engine-04, whose fences had room for their cells at 45% density, failed was not found. The
schedulers' fence was a band 12 um tall and 430 um long, and the soft hold strip over lane 0 took a
fifth of it.
