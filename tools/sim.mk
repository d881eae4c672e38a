# Simulator commands for the project's own checks, included by flow/checks.mk
#
# $(call simulate,TOP,ARGUMENTS) compiles and runs a bench in four states,
# and exits 1 on $error or $fatal. ARGUMENTS are source files and +plusargs.
# simulate_netlist does the same for a gate-level netlist with the kit's
# cell models, their specify blocks left out.

SIM_THREADS ?= 4
SIM_SEED ?= 1

# $(call sim_options,DEFINES,FOLDERS) gives NAME=VALUE defines and include
# folders as the simulator's options.
sim_options = $(addprefix -D,$(1)) $(addprefix -I,$(2))

simulate = poppy sim --threads 1 --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) $(2)
simulate_netlist = poppy sim -nospecify --threads 1 --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --top $(1) $(2)

# $(call simulate_from,TOP,MODULE,START,ARGUMENTS) is simulate with every
# instance of MODULE in two states, starting from START: 0, 1 or random:SEED.
simulate_from = poppy sim --threads 1 --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --two-state=$(3) \
  --two-state-module $(2) --top $(1) $(4)
