Scan shift through the routed chains
====================================

Sign-off does not trace scan chains, so ``make scan-shift`` shifts through them in simulation. Each
level's final netlist, as the router writes it, runs in shift mode (``test_mode`` and ``scan_en`` at 1,
both clocks running). The top runs with the lane and split netlists under ``u_lane0`` to ``u_lane3``
and ``u_split``. Every chain gets a pseudo-random pattern of its length plus 64 bits on its own clock,
followed by as many bits again, so that the whole pattern comes out. A chain passes when:

- every bit comes out after the number of flops in ``scan_chains.txt``, inverted when that number is
  odd, since the SDFH drives the chain from QN,
- the length read back from the simulation is the same, both as the one delay at which the output
  reproduces the input and as the number of cycles until the output is first known (every flop starts
  unknown in the simulator),
- every flop named in the file holds the bit of its place in the file over the last 32 shifts. At the
  top, a partition segment's flops are taken from the partition's own chains file.

The cells are Yosys's models of the typical Liberty views of every flavour. Liberty gives the clock
gates no usable function, so the check writes their model itself, a latch on ENA or SE that is open
while CLK is low. The memories are the models in ``sim/``. Fillers, taps and decaps are dropped from
the netlists first. Clock runs at 10 ns and ``reg_clk`` at 14 ns, so a chain that crossed between the
two would lose or gain bits.

Results
-------

The check ran on copies of the routed netlists and chains files taken before the partitions were
rebuilt for the seven-run trial: lane-05 and split-04 (FAN_IN = 8, as the flow's stitch, tree and route
stages wrote them again unchanged), and engine-24, the top's first route, on those partitions.

==========  ======  ============================  ===========  ===============  ======  ==========
Level       Chains  Lengths                       Cells        Cycles           Result  Time (s)
==========  ======  ============================  ===========  ===============  ======  ==========
mrg_lane    4       2,327 (chains 0-2), 2,326     34,436       4,718            PASS    6
mrg_split   4       901 (chains 0-2), 900         34,404       1,866            PASS    6
mrg_engine  8       7,174, 7,152, 7,088, 7,659,   241,538      15,382 clk,      PASS    50
                    7,622, 7,344, 7,503 on clk,   flattened    1,660 reg_clk
                    798 on reg_clk
==========  ======  ============================  ===========  ===============  ======  ==========

Each time covers the cell models, the netlists, the build and the run, on 4 threads. The simulation
alone took 2, 2 and 41 s. The lane's shift, before the flop samples were added, also ran in Verilator
with the same result in 55 s, nearly all of it the build.

::

    PASS chain 3 length 7659 on clk, 7723 bits, every flop in order
    PASS chain 7 length 798 on reg_clk, 862 bits, every flop in order
    scan-shift mrg_engine: PASS, 8 chains, 0 failed, 50 s

Bad inputs
----------

``make scan-shift-bad-input`` writes two faulty copies of the lane's inputs and passes only if the check
fails each on the faulty chain alone. In the netlist, the flops a quarter and three quarters along chain
1 exchange their scan inputs, so the chain skips 1,164 flops. In the chains file, flops 10 and 11 of
chain 2 trade places, which leaves the shift itself correct:

::

    FAIL chain 1 length 2327 on clk: first failing bit 0 of 2391, 1224 wrong, measured length 1163,
    unknown state flushed after 1163 cycles
    FAIL chain 2 length 2327 on clk: 2 flops out of the file's order, the first at 10
    (u_buffers/g_run[1].write_pointer[2]$_DFFE_PP_)

Two more cases were run by hand. Chain 7, fed and sampled on ``clk`` while its flops ran on
``reg_clk``, failed: its output was first known after 1,117 ``clk`` cycles, the time of 798 ``reg_clk``
cycles, and no delay reproduced the pattern. A copy of the seven-run trial lane whose chains file came
from a later stitch than its netlist had the same lengths, and failed on all four chains with 2,035 to
2,048 flops out of order. A netlist and a chains file must therefore come from the same run.

A missing input, a simulation error or a run past ``SCAN_TIME_LIMIT`` (1,800 s) fails the level.

Not checked
-----------

- Capture mode, and any timing: the simulation has no delays.
- The layout itself. engine-24's LVS finds opens at the split partition's moved pins, which the
  netlist does not show.
- The seven-run trial partitions on a matched pair of files, and a top built on them.
