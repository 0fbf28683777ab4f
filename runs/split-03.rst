split-03 and split-04: first routing of the split partition
===========================================================

The split partition of split-02 went through the same routing stages as the lane (lane-03.rst), with
the same tree settings and hold margin. Its run from the netlist to the GDS takes about 2.5 minutes on
4 threads. The four chains hold 900 or 901 flops each, with 1,750 to 1,960 um of scan wire.

Problems and fixes
------------------

Sign-off of split-03 failed ``electrical`` on 18 pins over the 160 ps slew limit at the slow corner:

::

    fail slew/func/SS: 18 pins over; worst u_bracket_store/_3779_/C 0.1937 ns (at most 0.16),
         u_bracket_store/load_slew17795/A 0.1928 ns (at most 0.16)

They are the bracket store's nets between the south row's pin channels (x = 164 um to 236 um), which
carry the shared write data to the bracket memories. With the south row on the core's edge there is no
row under the memories, so each net climbed over a memory on M5 and M6, about 160 um of wire with
no place for a repeater on the way:

::

    Net net17421, wire capacitance 31.0 fF
     u_bracket_store/load_slew17776/Y (BUFx10_ASAP7_75t_R) (164, 1)
     u_bracket_store/_3779_/C (AO221x1_ASAP7_75t_R) (236, 1)

We tried three fixes, each on the full run:

- A slew margin of 30% instead of 10% in the repair at global route cleared them in one run and left
  seven in the next, since the global routes do not show the detour.
- A design repair on the extracted wires after detailed routing, with the changed nets routed again,
  took the count from 22 to 4. The four left cross a memory where no repeater fits.
- A channel of 5.4 um under the south row, with rows for repeaters, left no data net over the limit.

All three stay in the flow. The flow's report also had the SRAM clocks over the clock limit of 80 ps.
The outer memories stand up to 95 um from the nearest leaf buffer, and the buffer at each SRAM's clock
pin, fed from the leaf's input net, hung that long wire on the tree (110 ps at its input). A second
buffer beside the leaf to drive the wire helped, but BUFx12f inputs on the tree's nets still gave them
94 ps, and a BUFx4 at the SRAM was too weak for its 25 fF pin (85 ps). Each SRAM now gets a BUFx8, and
one farther than 15 um from its leaf also a BUFx4 beside the leaf that drives the long wire. split-04
has no slew or capacitance miss in the flow's report.

The flow's own drop check first read 3.07% (21.5 mV) against the budget of 1%, with single gates of the
record search at 90 uW. Activity propagated from the inputs grows without bound through the
comparators' XOR trees. The check now gives every net 0.2 toggles a cycle and each SRAM 2 mW, and
reads 0.55% on split-03, where sign-off's drop on the bench's workload read 0.53%.

Results
-------

========================  ==========  ==========
Figure                    split-03    split-04
========================  ==========  ==========
stage reached             14_final    14_final
router markers            0           0
setup WNS (ps)            +23.1       +43.8
hold WNS (ps)             +8.4        +11.6
clock skew (ps)           31.1        23.9
port register skew (ps)   10.9        12.7
slew misses, slow corner  18          0
cell area (um2)           4,352       4,293
utilisation               55.3%       55.2%
hold buffers (um2)        203 (4.7%)  199 (4.6%)
IR drop                   0.53%       0.46%
power (mW)                79.6        79.4
sign-off failures         structure,  structure
                          electrical,
                          mutants
========================  ==========  ==========

Timing, drop and power are sign-off's, on extracted wires with the bench's workload. The tree of split-04
has 86 buffers and 75 leaf buffers for 3,605 sinks, with 187 to 204 ps of latency at the slow corner.
Its worst paths:

::

    slack setup/func/SS 0.043759 ns, u_bounds/low_q[106]$_DFFE_PP_/QN to u_bounds/sum_a[16]$_DFFE_PP_/D
    slack output_setup/func/SS 0.10457 ns, u_bracket_store/written[12]$_SDFFE_PP0P_/QN to scan_out[3]
    slack hold/func/FF 0.01161 ns, job_length[94] to length_q[94]$_DFF_P_/D

Everything but ``structure`` passes in split-04: bench, coverage, mutants, gate simulation,
equivalence, placement, routing, DRC (50,566 markers only in rules that stock blocks break), LVS, grid,
drop, crossings, clocks and the constraint checks. ``structure`` finds 144 inputs that the RTL never
reads: bits 184 to 255 of ``wr0_data`` and ``wr1_data``, the type and value handle, which the search
does not compare. They need an entry under ``[[allow]]`` with that reason, or narrower ports. The
mutant score of split-03 (70% against 85%) passed in split-04, once the partitions' sign-off took the
reset sequence run into the bench. The excerpt of split-04's report is in ``split-04-signoff.txt``.

Not checked
-----------

- No shift simulation has run through the chains. The floorplan check finds no chain on the routed
  layout, since it follows the chains only from one SI pin to the next, while the repairs put buffers
  and inverter pairs on them. A trace of our own through those cells found all four chains from
  scan_in to scan_out, with 900 or 901 flops each, in the order of ``scan_chains.txt``.
- Hold at B0's 10 ps uncertainty, and flat timing with the top.
