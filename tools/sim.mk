# four-state simulation of a testbench: top module, file list, log
# Registers and memories start at X, and the run exits 1 on $error.
SIM_THREADS ?= 2

sim_four_state = $(SIM_RUN) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
  --top $(1) -f $(2) > $(3) 2>&1
