engine-10: narrow buses on the north band, and the band the schedulers need
===========================================================================

engine-10 placed the top on the RTL after its size cut (36,945 to 38,212 cells, depending on the run of
synthesis) with the plan's 14.04 um north band. The scheduler paths of engine-09 were gone from the worst
list, `pick_base_q` now at +38 ps and the error address and the steering's write valids further back. The
top still ended at -461.5 ps, on the raw core reset and on the north band's synchronised reset:

::

    u_lane3/rst_n (mrg_lane)                            1111.00 1572.55 -461.55 (VIOLATED)
    g_port_reset[1].u_reset/stage2$_DFF_PN0_/RESETN     1127.32 1456.04 -328.72 (VIOLATED)
    u_lane2/rst_n (mrg_lane)                            1111.00 1353.43 -242.43 (VIOLATED)
    g_port[1].u_descriptor/desc_valid[0]$_DFF_P_/D      1051.08 1058.76   -7.68 (VIOLATED)

The raw reset reached lane 3 through 41 small buffers (BUFx2 and BUFx3, 30 to 50 ps each) strung along the
band, and the north band's reset reached port 1's descriptor stage, 1,000 um from its synchroniser, after
455 ps of buffers. The band was crowded: 12% of the die needed more tracks than it has, up to 621%, most of
it east-west over the split partition and lanes 1 and 2.

Fix
---

The RTL takes the wide buses off the band (engine-11):

- The register port copies the job registers to the schedulers and the job controller over a 40-bit bus,
  one entry a cycle (24 entries: bases, fences, lengths), through the three band stages that carried the
  job start. This replaces 408 + 60 wires to each scheduler and 120 to the job controller. The register
  side holds the job registers until the copy has ended, so a register reset during the copy clears them
  only then. They read zero in the meantime.
- The job controller sends a segment one run a cycle (about 35 wires), and each scheduler writes its slot
  table one run per entry. This replaces 218 + 216 wires per port. The descriptor stage gathers the counts
  for its lanes.
- The split write band carries the 184 bits of key and sequence that the split partition reads, not the
  whole record, 72 wires less per port.
- The descriptor stages and the per-port band stages take their port's reset, so the north band's reset
  stays near the job controller.

With less to route in the band, the repair rebuilt the raw reset's path to lane 3 in 940 ps.

=========================================  ===============  ===============
Figure                                     engine-10        engine-11
=========================================  ===============  ===============
top cells at synthesis                     38,212           36,945
setup WNS (ps)                             -461.5           +83.0
setup TNS (ps)                             -1,575.0         0
raw reset to u_lane3/rst_n (ps)            1,572.5          940.5
share of the die over 115% of capacity     12%              3%
worst gcell                                621%             264%
tracks over 115% of capacity               300,687          69,991
=========================================  ===============  ===============

The worst ends of engine-11 are inside scheduler 0, with margin:

::

    g_port[0].u_scheduler/land_last[8]$_DFFE_PP_/D     1035.58  952.58   82.99 (MET)
    g_port[0].u_scheduler/land_last[9]$_DFFE_PP_/D     1035.65  947.59   88.06 (MET)

North band
----------

The 14.04 um band still does not route. The rest of the excess lies east-west over lane 1 and, less, over
lane 2, where the fetch schedulers sit: 9,900 cells of scheduler 0 from x = 255 to 471 um, and of
scheduler 1 from 636 to 970 um. A scheduler is more than six times the plan's estimate, and neither its 24 um
channel nor the 14 um band holds one, so the placer puts it in the band beside its channel, where its own
wires run east-west. Moving the register port out of the port 0 channel, into the west region, made room
for scheduler 0 there (engine-12), but the channel's vertical tracks then overflowed instead (10% of the
die, -129.6 ps), and we kept the placement without a region.

To find the smallest band, we placed engine-11's netlist with only the band's height changed, in a copy
of the flow's settings. The flow's own setting stays at the plan's 14.04 um.

=========  ============  =================  =====  ========  ===========================================
Run        North band    Outline (um)       Ratio  WNS (ps)  Global router
=========  ============  =================  =====  ========  ===========================================
engine-11  14.04 (plan)  1,224.1 x 199.3    6.1    +83.0     3% of the die over 115%, up to 264%
engine-14  16.2          1,224.1 x 201.4    6.1    +85.6     finished with congestion
engine-15  18.9          1,224.1 x 204.1    6.0    +83.8     1 gcell edge short of free tracks
engine-16  20.25         1,224.1 x 205.5    6.0    +106.4    6,735 edges over the adjusted capacity, all
                                                             with free tracks
engine-17  21.6          1,224.1 x 206.8    5.9    +78.9     4,042 edges over the adjusted capacity, all
                                                             with free tracks
engine-18  24.3          1,224.1 x 209.5    5.8    +95.6     524 edges over the adjusted capacity, all
                                                             with free tracks
=========  ============  =================  =====  ========  ===========================================

The smallest band that routes is 20.25 um (75 rows), which makes the outline 1,224.1 x 205.5 um, a ratio
of 6.0. Its partitions, channels and south band are unchanged. The other way out is a fetch scheduler
small enough for its channel; the band was taken (design review, DR-16).

Crossings
---------

The raw core reset reaches the partitions' own `rst_n` pins, which the crossing check took for registers.
Each partition synchronises that pin inside, and its own sign-off holds the pin to its synchroniser, so
the top's configuration now lists those five pins as such.

On engine-11 the check then found the raw reset reaching 94 registers of the north band through the
reset synchroniser's test-mode bypass. Synthesis maps `test_mode ? reset_n : stage2` to an OA222 with a
consensus term, (~t + r)(t + s)(r + s), so holding `test_mode` at 0 leaves `r` a live input, although
the output is then `s` alone. Keeping the synchronisers as whole modules did not change the mapping
(engine-13), so this item is still open.

Not checked
-----------

- Detailed routing, and hold. The overflow figures are the global router's estimate after repair.
- Paths inside the partitions; the top reads their routed views.
- engine-12 to engine-18 ran from a scratch copy of the flow, and only engine-11 is kept in the build
  folder and in the placed picture.
