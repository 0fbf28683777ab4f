engine-41: the top rebuilt with the shared round steps (37bf0dc)
=================================================================

Commit 37bf0dc moved the steps that the top's routed rounds repeated into flow/top_round.tcl (the walk
over a net's loads, the walk over the hold cells on a path, and a round's opening and closing steps),
routed the top's detailed-route stage through ``route_eco``, and gave the Makefile's B0 recipe one list
of rounds per level in place of the top's own copy of the recipe. No step was meant to change what it
does; this run checked that.

What was run
------------

The partitions' layouts (lane-10, split-10) and the top's stages up to the global route (12_grt) of
engine-40 were copied into a separate build folder. ``make -t`` marked them up to date, the changed
scripts were touched, and make rebuilt the top from its detailed route (13_drt) to the final database,
the DEF, the routed netlist, the SPEF and the merged GDS, then the top's B0 ECO and its GDS (engine-b0-06),
with 4 threads, beside the sign-off runs of signoff-11. The A0 stages to the GDS took about 34 minutes
and B0 about 37.

Results
-------

Compared with engine-40 and engine-b0-05 (commit d2397a2 and 470b5e2):

- A0: 14_final.def, mrg_engine.def and mrg_engine.v are byte-identical; the SPEF differs only in its
  ``*DATE`` line; the merged GDS differs only in the creation and modification dates of its library and
  its 315 structures (a digest that zeroes those dates matches).
- B0: 14_final.def, mrg_engine.def, mrg_engine.v and the A0 instance list are byte-identical, and the
  GDS matches in the same way.
- Every report of the A0 rounds (13_drt to 13_clean and 14_final, with their ``_before`` and router
  reports and the clock balance) and of the B0 rounds (slew to hold_last, 14_final, the changed-cell
  lists and the frozen check) is byte-identical.
- ``make -n`` prints the same B0 commands, word for word, before and after the Makefile change, for the
  lane, the split partition and the top.

So the layouts that signoff-11 judges are the layouts that 37bf0dc builds, and every figure of engine-40
and engine-b0-05 stands for engine-41 and engine-b0-06.

Not done
--------

The B0 round's changed-cell test in eco/b0.tcl still repeats the comparison in flow/common.tcl's
``unroute_changed``. A shared procedure there would change an input of every stage of every level, and
proving the layouts unchanged would need every level rebuilt; that was not run.
