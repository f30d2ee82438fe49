# Simulator options of the own sign-off checks

# $(call simulate_four_state,LIST,BENCH,DEFINES,LOG): the files and plusargs of LIST from an unknown start, with the
# kit's models at zero delay (their specify blocks off) and 4 threads
define simulate_four_state
$(SIMULATE) -f $1 --top $2 $(3:%=-D %) --seed 1 --threads 4 --build-threads 4 --timescale 1ns/1ps \
	-nospecify > $4 2>&1
endef
