# the simulator of the project's four-state checks: compiles and runs a file list at once
FOUR_STATE_SIM = poppy sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps --threads 4

# Flat timing of the whole hierarchy runs in the router's own timer, which read, linked and timed the top
# with its eight partitions in about a minute where sta had not finished reading the constraints in eight.
FLAT_TIMER = $(ROUTER) -no_init -threads 4 -exit
