# SIMULATOR
SIM_EXE ?= poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 900
SIM_VERSION = $(SIM_EXE) --version

# $(call sim_run,TOP,FILE_LIST,OPTIONS,LOG)
# Compiles and runs at once in four states. The exit status goes to
# LOG.status, where the judge reads it, so that a crash or a timeout fails
# the check instead of stopping make before the verdict.
sim_run = timeout $(SIM_TIMEOUT) $(SIM_EXE) sim --threads $(SIM_THREADS) --timescale 1ns/1ps \
  --top $(1) -f $(2) $(3) > $(4) 2>&1; echo $$? > $(4).status

# Gate-level runs take the kit's cell models without their specify blocks.
SIM_GATE_OPTIONS = -nospecify

# $(call sim_random_start,MODULE,SEED)
# Every register below each instance of MODULE starts from a random value
# drawn from SEED, the rest of the design from unknown.
sim_random_start = --two-state=random:$(2) --two-state-module $(1)

# $(call sim_delays,SCOPE,SDF,min or max)
# Annotates the SDF below SCOPE with the cells' specify blocks on. Timing
# checks are off, because a synchronizer's first flop would turn unknown at
# each asynchronous input change.
sim_delays = -sdf $(3):$(1)=$(2) -notimingchecks

# $(call sim_random_cells,SEED)
# Every sequential cell of the kit's models starts from a state drawn from
# SEED. Unlike the two-state start, this goes with annotated delays.
sim_random_cells = -initreg random:$(1)
