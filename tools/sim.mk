# SIMULATION FOR THE OWN CHECKS
# The check scripts read the command from CHECK_SIM and add the source list, the top and
# the plusargs. The kit's cell and SRAM models run without their specify blocks, so every
# netlist runs at zero delay from an unknown start.
CHECK_THREADS ?= 3
CHECK_SIM := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify
export CHECK_SIM

# SIMULATION FOR THE UNIT AND TOP-LEVEL TESTBENCHES
FRONT_SIM_CMD := $(CURDIR)/tools/unit_sim.sh front
BACK_SIM_CMD := $(CURDIR)/tools/unit_sim.sh back
FIT_SIM_CMD := $(CURDIR)/tools/unit_sim.sh fit
FOUR_STATE_SIM := poppy sim --seed 1 --threads 2 -nospecify
export FRONT_SIM_CMD BACK_SIM_CMD FIT_SIM_CMD FOUR_STATE_SIM

# SIMULATION FOR THE LOCKSTEP BENCH
# Four states, so that an X on one top and not the other counts as a difference. The kit's
# SRAM model runs without its specify block, whose hold limits fire on zero-delay RTL.
LOCKSTEP_THREADS ?= 2
LOCKSTEP_SIM := poppy sim --timescale 1ns/1ps --seed 1 --threads $(LOCKSTEP_THREADS) -nospecify
export LOCKSTEP_SIM
