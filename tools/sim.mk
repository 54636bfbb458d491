# SIMULATION FOR THE OWN CHECKS
# The check scripts read the command from CHECK_SIM and add the source list, the top and
# the plusargs. The kit's cell and SRAM models run without their specify blocks, so every
# netlist runs at zero delay from an unknown start.
CHECK_THREADS ?= 3
CHECK_SIM := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify
export CHECK_SIM
