workload-01: the throughput workload at seven and eight runs on the present RTL
===============================================================================

The plan gave 2.30 input records per cycle for the seven-run workload, a figure taken at synth-02 on the
RTL before the job controller's store of five boundaries. We ran the workload again at FAN_IN = 7 and 8
on the RTL of 130235f with the new target ``make workload-trial`` (the simulator, a copy of the RTL with
the package's FAN_IN changed, case files written by the model with ``--fan-in``), and at FAN_IN = 7 on
afa2630, the last RTL with the table of every boundary, by the same steps by hand::

    make workload-trial                  # TRIAL_FAN_IN = 7
    make workload-trial TRIAL_FAN_IN=8

    BENCH FAIL workload: workload: 2.288 input records per cycle over rounds 1 to 5, below the stated 3.4 (1 errors)
    FIGURE input_records_per_cycle 2.288
    FIGURE cycles 58190

The window opens when round 0 has ended on every stream and closes when round FAN_IN - 2 has.

=========  =======  ========================  ================  ====================  ======================
RTL        FAN_IN   Input records per cycle   Window (cycles)   Job, START to DONE    A round in it (cycles)
=========  =======  ========================  ================  ====================  ======================
afa2630    7        2.298                     35,646            57,965                6,452 to 8,196
130235f    7        2.288                     35,806            58,190                6,484 to 8,228
130235f    8        3.572                     27,520            42,709                4,352 to 4,726
=========  =======  ========================  ================  ====================  ======================

The Verilator build of the bench gave the same figures at FAN_IN = 7 and 8 on 130235f.

Cause
-----

At seven runs the lanes wait for the boundary search, whose boundaries fall inside blocks (plan, section
Choice of FAN_IN). Since the store of five boundaries, the split partition searches a boundary only when
the job controller asks for it, so each boundary also waits for the request. Over the window's 20
boundaries that adds 160 cycles, 8 a boundary. At eight runs the search keeps ahead of the lanes and the
figure is unchanged.

Outcome
-------

The RTL is not changed for it: restoring the earlier figure would change the split partition and the top
after their layouts. The plan, the testbench notes and the design review now give 2.288 as the miss at
FAN_IN = 7, and the eight-run job's cycles stand once, in the testbench notes' results. FAN_IN = 6 was
not run: the model's shifted-interleave case asserts block-aligned run lengths, which six runs do not give,
so ``make workload-trial TRIAL_FAN_IN=6`` stops at the case files.
