# Four-state simulation of netlists: $(FOUR_STATE_SIM) -f FILES --top TOP
# runs at once and exits 1 on $error. Registers start unknown.

FOUR_STATE_THREADS ?= 2
FOUR_STATE_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads $(FOUR_STATE_THREADS) --build-threads $(FOUR_STATE_THREADS) --seed 1
