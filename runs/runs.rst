Placement runs
==============

Every placed run of the physical flow has a row here. Timing is at the slow corner with 5% OCV derates,
33 ps setup uncertainty and ideal clocks, on wires estimated from the placement. Hold is the worst hold
slack over both corners before any hold repair, which waits for the clock tree. Overflow comes from a
trial global route after repair, and the area is that of cells, taps and macros, with the utilisation
over the core. Nothing is routed yet, so there is no DRC count. Figures that rest on the memories'
typical-only views or on partition abstracts are estimates.

=========================  ==========  =============  =========  ========  =========  ===============  =====  ==================  ==============================
Run                        Level       Stage reached  WNS (ps)   TNS (ps)  Hold (ps)  Overflow         DRC    Area (um2)          Record
=========================  ==========  =============  =========  ========  =========  ===============  =====  ==================  ==============================
lane-01                    mrg_lane    9_repair       +86.2      0         -2.3       0 (9 edges at    n/a    18,132 (53%)        `lane-01 <lane-01.rst>`_
                                                                                      capacity + 1)
=========================  ==========  =============  =========  ========  =========  ===============  =====  ==================  ==============================
