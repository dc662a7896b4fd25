# the simulator on one thread, for testbench runs that make starts side by side
SIMULATE_RUN = $(SIMULATE) --threads 1 --build-threads 1 --timescale 1ns/1ps
