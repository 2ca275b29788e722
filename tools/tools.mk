# synthesis
SYNTH_THREADS := 4
SYNTH = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_MACROS="$(SRAM_MACROS)" gatesyn tools/synth.tcl
SYNTH_SCRIPTS := tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --threads $(EQUIV_THREADS)
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# placement and routing
PNR_THREADS := 4
PNR = NUM_CORES=$(PNR_THREADS) laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_NETLIST = $(PNR) tools/netlist.tcl
PNR_VERSION := $(shell laypnr --version 2>/dev/null)

# simulation
SIM_THREADS := 2
SIM = poppy sim --threads $(SIM_THREADS)
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# equivalence
EQUIV_THREADS := 2
EQUIV_BUDGET_S := 1800
EQUIV = eqcheck
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_JOB = tclsh tools/equiv_job.tcl
EQUIV_SCRIPTS := tools/equiv_job.tcl tools/netlist.tcl
