engine-35: facing registers by the partition their data meets (boundary skew, third attempt)
==============================================================================================

On engine-34 the own flat check failed boundary skew at the far lanes: pairs launched by the read
ports' landing registers came to 45.9 ps (lane 0) and 55.1 ps (lane 3) against their 50 ps, and the
other pairs to -38.3 and -34.6 ps against 20 ps. Tracing the worst pairs had shown top registers that
trade data with lane 0 on lane 1's branch, because the clock stage gave each top register the branch of
the partition nearest to it in x, with the boundary in the middle of the port channel.

This is the third attempt at the boundary skew. The first built the facing groups and balanced them to
each partition's insertion delay (engine-26 to engine-28: 52.1/41.3 ps, then 33.6/42.8 ps at lanes 0
and 3). The second gave the landing pairs their own 50 ps budget in the plan (review row DR-25) and
took the flat check's port reference as the plan defines it (engine-34, runs/flat-01.rst).

Change
------

The top's clock stage was changed at commit ad454b4 (taken back by commit a5bb33e): before
the sinks are grouped, every top register found within three levels of top logic from a partition's
signal pins (scan and test pins left out) is given that partition's branch. Of several partitions
the nearest in x is taken, and a clock gate goes with the partition that most of its registers
face. Registers that meet no partition keep the branch by x. The stage found 4,591 registers and
gates by their data. The top was rebuilt from its clock stage on engine-34's stitched database, with
the partitions unchanged (lane-08, split-07), and ``make checks`` ran on the result.

Results
-------

Flow figures are setup at the slow corner and hold at the fast one after each stage. The own checks
ran at the fast corner for boundary skew and at both corners for the rest.

=========================================  ======================  ======================
Figure                                     engine-34               engine-35
=========================================  ======================  ======================
clock stage, setup / hold                  +9.1 / +10.0 ps         -0.1 / +10.0 ps
global route, setup / hold                 -79.4 / -1.0 ps         -76.7 / +1.0 ps
final (flow), setup / hold                 +2.5 / +1.6 ps          +1.5 / +0.8 ps
flat setup, func, slow                     +2.1 ps                 -8.1 ps (TNS -17.4)
flat hold, fast, every mode                +1.5 ps                 -3.7 ps (TNS -6.6)
boundary skew, landing pairs, lane 0 / 3   45.9 / 55.1 ps (50)     36.2 / 37.7 ps (50)
boundary skew, other pairs, lane 0 / 3     -38.3 / -34.6 ps (20)   -39.4 / -31.9 ps (20)
boundary hold, lane 0 / 3                  +1.5 / +2.9 ps          +5.8 / +3.0 ps
skew across the hierarchy, slow / fast     77.7 / 68.9 ps (100)    106.8 / 109.9 ps (100)
clock transition, top, slow                77.2 ps (80)            96.6 ps (80), 2 pins over
hold cells, top                            7.12% (8,290)           7.71% (9,159)
static drop (flow), VDD                    1.84%                   1.84%
=========================================  ======================  ======================

The landing pairs now meet their budget at both lanes. The other pairs did not move:

::

    FAIL boundary_skew: u_lane0 in func at fast, largest -39.4 ps from g_port[0].u_steering/spare_data[334]$_DFFE_PP_/CLK
         to u_lane0/u_buffers/write_valid$_SDFF_PP0_/CLK, limit 20.0 ps; landing registers 36.2 ps from
         g_port[0].u_steering/in_data[179]$_DFFE_PP_/CLK to u_lane0/u_buffers/write_data[179]$_DFF_P_/CLK, limit 50.0 ps
    FAIL boundary_skew: u_lane3 in func at fast, largest -31.9 ps from g_output[3].u_output/flag_known$_DFF_P_/CLK
         to u_lane3/u_output/clockgate$_26/CLK, limit 20.0 ps; landing registers 37.7 ps ...
    FAIL hierarchy_skew: mrg_engine at slow, 106.8 ps over 51566 flip-flops on clk, from 1049.6 ps at
         g_port[1].u_steering/in_data[494]$_DFFE_PP_/CLK to 1156.3 ps at g_port[0].u_scheduler/base[20]$_DFFE_PP_/CLK, limit 100 ps
    FAIL clock_slew: mrg_engine at slow, worst 96.6 ps at clkbuf_3_3__f_clock_north_u_lane0_out/A, 2 of 67989 clock
         network pins over, limit 80 ps

Diagnosis
---------

- The non-landing pairs came out the same with either assignment (-38.3 and -39.4 ps at lane 0), so
  the branch that a register takes was not their cause. In both builds the top register of the
  worst pair is early against the lane register that it faces at the fast corner, while the clock
  stage balances each facing group to the partition's pin arrival plus its insertion delay at the
  slow corner, where lane 0's north group stood 24 ps after the partition's mean (balance report of
  engine-35: 1,048.3 ps against 1,024.1 ps). A balance made at one corner does not hold at the
  other, and the lane registers of the worst pairs sit late within the lane (the lane's own skew is
  16 ps at the fast corner). Balancing at both corners was not tried.
- Assigning by connectivity put registers of port 0's scheduler (``g_port[0].u_scheduler/base``),
  which stand in the channel between lanes 0 and 1, under lane 0's north root at the lane's clock
  pin, so the tree below that root reaches them with long wires. That raised the latest top
  register by about 60 ps and the clock transition at that root's buffers to 96.6 ps. The flat setup
  and hold misses follow from the same late registers.

Outcome
-------

The change was not adopted. The layout misses three checks that engine-34 passes (flat setup and
hold, skew across the hierarchy, clock transition), and it does not meet the 20 ps budget of the
other pairs. A0 stays engine-34. The boundary skew of the other pairs stays in signoff/pending after
three attempts, with engine-34's figures. A balance of the facing groups made at both corners, with
registers that meet a partition moved onto its branch only where they stand within the branch's
reach, is the next step.

Not run: sign-off on engine-35, the scan shift and the four-state check.
