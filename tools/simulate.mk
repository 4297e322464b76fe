# $(call simulate,FILE LIST,TOP,LOG)
simulate = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1

# netlists run from x with the cells' functions alone
simulate_gates = $(SIM) sim --threads $(THREADS) -nospecify -f $(1) --top $(2) > $(3) 2>&1
