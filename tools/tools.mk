# Tool commands behind the Makefile's synthesis, layout, simulation and equivalence stages

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR := poppy
EQUIVALENCE_TOOL := eqcheck

# Versions go into the stage stamps, so a new tool release redoes the stages
SYNTHESIS_VERSION = $(shell $(SYNTHESIS_TOOL) --version)
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE_TOOL) --version)

# $(call synthesize,LEVEL): netlist, stages and reports in build/LEVEL
synthesize = $(call synthesize_into,$1,build/$1,$(RTL))

# $(call synthesize_into,LEVEL,FOLDER,SOURCES): the same from other sources, into another folder
define synthesize_into
rm -rf $2/stages
mkdir -p $2
$(SYNTHESIS_TOOL) --run-record $2/synth.run.json tools/synth.tcl $1 $2 $(CELLS) $3 2>&1 \
	| tee $2/synth.log
cat $2/synth_counts.txt $2/synth_slack.txt
endef

# Layout stages: $(LAYOUT_TOOL) -exit SCRIPT, with the stage's settings in the environment

# Simulation: $(SIMULATE) -f LIST --top BENCH --seed N compiles and runs in four states
SIMULATE := $(SIMULATOR) sim

# Equivalence job: LEVEL NETLIST STAGES WORKDIR, with RTL, LIBERTY, BOXES, CLOCKS and RESETS in the environment
EQUIVALENCE := tools/equivalence.sh
EQUIVALENCE_FILES := tools/tools.mk tools/eqcheck.yaml tools/equivalence.sh tools/remove_outputs.py
