engine-36: the top's congestion after the boundary table
=========================================================

At a607d57 the top's global route stopped with 43 gcell edges short of tracks (run record repairs-01).
The job controller had grown from about 2,000 cells to 8,457 with the table of a job's 32 boundaries,
and it stood in the north band over the split partition. We placed the top again on the partitions
rebuilt on this machine from d5932b7, whose flow figures repeat lane-09's and split-08's (setup +41.2
and +46.0 ps, hold +15.2 and +12.3 ps), and stopped each trial at global route, 4 threads a stage.

Where the wires did not fit
---------------------------

The short edges lay in two places. The first was the north end of port 0's channel, where the read
port's 523 data signals come down from the north edge and the write paths leave for both lanes. The
router counted 1,890 nets crossing the edge of the area from (242.2, 150.5) to (267.9, 195.5) um,
against 2,105 tracks across it.

The second was the lowest rows of the band over the split partition's west half (x 551 to 557 um),
where the job controller's nets meet the band's through traffic. Cell area in the band (trial B, per
20 um of x, over the band's 21 um) showed the job controller packed to the placement density, at 60 to
66% from x 540 to 720 um, and the fetch schedulers spilling from their channels into the band over
lanes 1 and 2 at 50 to 82%, while the band over lanes 0 and 3 stayed almost empty.

In trial B the clock tree stage also left a setup miss of -148.9 ps on a scan hop, from output stage 3
to a register port flip-flop's SI pin, 1,100 um away. Since a607d57 the flow's functional sessions leave
`scan_en` free, so they timed the chain's hops at the core period. Scan data shifts only at the 10 ns
test period, where the shift mode times it, so the top's functional sessions now leave out setup at SI
pins, as they already did for `scan_in`.

Trials
------

=====  ===========================================================  ==============  ==============  =========================================
Trial  Change (each keeps the ones above it unless noted)           CTS setup/hold  Route setup/    Global route
                                                                    (ps)            hold (ps)
=====  ===========================================================  ==============  ==============  =========================================
A      register port held to the west region (RTL of d5932b7)       +1.9/+10.1      not reached     13 edges short, up to 147% at (263, 194)
B      table read through one multiplexer (965a018)                 -148.9/+10.0    not reached     8 edges short, up to 143% at (266, 197)
C      top density 0.55, no setup at SI pins                        +0.8/+9.7       not reached     5 edges short, up to 138% at (266, 192)
D      top density 0.50 instead of 0.55                             +1.3/+10.1      not reached     11 edges short, up to 135% at (995, 194),
                                                                                                    port 1's channel
E, F   port channels 25.92 and 26.352 um, lanes 1 to 3 moved        not reached     not reached     stopped at the power grid: lane 1's middle
                                                                                                    M7 pair fell on a strap of the grid
G      port channels 26.784 um, west region 37.584 um, so that      +1.5/+10.0      -65.0/+6.1      finished, no edge over capacity
       only lanes 0 and 3 move
H      port channels 27.648 um, west region 36.72 um                -1.4/+10.0      not judged      stopped by hand once G had finished
=====  ===========================================================  ==============  ==============  =========================================

G is what we took (commit 0c6280c). The die grows from 1,224.1 to 1,226.7 um wide, 266,296 um2 against
the limit of 267,000 um2. A uniform shift of lanes 1 to 3 by any step up to 3.024 um puts a middle M7
pair of lane 1 or lane 3 on the grid's straps, while lane 0 alone can move by any step and lane 3 alone
by up to 3.456 um. The route figures of G are on global-route parasitics, as engine-34's -79.4/-1.0 ps
were, and the detailed routing and closing rounds of the full run follow (engine-37).

Not run
-------

H was stopped before its route finished. No trial went past global routing.
