Scan shift through the routed chains
====================================

Sign-off does not trace scan chains, so ``make scan-shift`` shifts through them in simulation. Each
level's final netlist, as the router writes it, runs in shift mode (``test_mode`` and ``scan_en`` at 1,
both clocks running). The top runs with the lane and split netlists under ``u_lane0`` to ``u_lane3``
and ``u_split``. Every chain gets a pseudo-random pattern of its length plus 64 bits on its own clock,
followed by as many bits again, so that the whole pattern comes out. A chain passes when every bit
comes out after exactly the number of flops in ``scan_chains.txt``, inverted when that number is odd,
since the SDFH drives the chain from QN. The length is also read back from the simulation twice: as
the one delay at which the output reproduces the input, and as the number of cycles until the output
is first known, since every flop starts unknown in the simulator.

The cells are Yosys's models of the typical Liberty views of every flavour. Liberty gives the clock
gates no usable function, so the check writes their model itself, a latch on ENA or SE that is open
while CLK is low. The memories are the models in ``sim/``. Fillers, taps and decaps are dropped from
the netlists first. Clock runs at 10 ns and ``reg_clk`` at 14 ns, so a chain that crossed between the
two would lose or gain bits.

Results
-------

The check ran on copies of the routed netlists and chains files taken before the partitions were
rebuilt for seven runs: lane-05 and split-04 (both at FAN_IN = 8, as the flow's stitch, tree and route
stages wrote them again unchanged), and engine-24, the top's first route, on those partitions.

==========  ======  ============================  ===========  ===============  ======  ==========
Level       Chains  Lengths                       Cells        Cycles           Result  Time (s)
==========  ======  ============================  ===========  ===============  ======  ==========
mrg_lane    4       2,327 (chains 0-2), 2,326     34,436       4,718            PASS    6
mrg_split   4       901 (chains 0-2), 900         34,404       1,866            PASS    5
mrg_engine  8       7,174, 7,152, 7,088, 7,659,   241,538      15,382 clk,      PASS    26
                    7,622, 7,344, 7,503 on clk,   flattened    1,660 reg_clk
                    798 on reg_clk
==========  ======  ============================  ===========  ===============  ======  ==========

Each time covers the cell models, the netlists, the build and the run, on 4 threads. The simulation
alone took 2, under 1 and 20 s. The lane also ran in Verilator, which gave the same verdict in 55 s,
nearly all of it the build.

::

    PASS chain 3 length 7659 on clk, 7723 bits
    PASS chain 7 length 798 on reg_clk, 862 bits
    scan-shift mrg_engine: PASS, 8 chains, 0 failed, 26 s

Bad input
---------

``make scan-shift-bad-input`` exchanges the scan inputs of the flops a quarter and three quarters along
the lane's chain 1, and passes only if the check fails that chain and passes the other three. On
lane-05 the chain then skips 1,164 flops:

::

    FAIL chain 1 length 2327 on clk: first failing bit 0 of 2391, 1224 wrong, measured length 1163,
    unknown state flushed after 1163 cycles
    scan-shift mrg_lane: FAIL, 4 chains, 1 failed, 6 s

Chain 7, fed and sampled on ``clk`` once as a trial while its flops ran on ``reg_clk``, failed too: its
output was first known after 1,117 ``clk`` cycles, the time of 798 ``reg_clk`` cycles, and no delay
reproduced the pattern. A missing input, a
simulation error or a run past ``SCAN_TIME_LIMIT`` (1,800 s) fails the level.

Not checked
-----------

- The order of the flops along a chain. Two flops that trade places with their connections keep the
  length, and the shift still passes.
- Capture mode, and any timing: the simulation has no delays.
- The layout itself. engine-24's LVS finds opens at the split partition's moved pins, which the
  netlist does not show.
- The partitions at FAN_IN = 7, which were being rebuilt during this work. Their new netlists and
  chains files only need ``make scan-shift`` again.
