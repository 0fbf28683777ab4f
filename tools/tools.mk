# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)
PNR_HOLD_REPAIR := tools/hold_repair.tcl

# SIMULATION
SIM := poppy
SIM_RUN = $(SIM) sim

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_RUN = bash tools/equiv.sh
