# $(call simulate,FILE LIST,TOP,LOG)
simulate = $(SIM) sim --threads $(THREADS) -f $(1) --top $(2) > $(3) 2>&1

# netlists run from x with the cells' functions alone
simulate_gates = $(SIM) sim --threads $(THREADS) -nospecify -f $(1) --top $(2) > $(3) 2>&1

# $(call simulate_activity,FILE LIST,TOP,LOG,PLUSARGS[,SAIF,FROM])
# netlists as above, writing each net's switching activity as SAIF from FROM, in ticks of the finest
# time precision of the sources, to the end of the run
simulate_activity = $(SIM) sim --threads $(THREADS) -nospecify -f $(1) --top $(2) $(4) \
  $(if $(5),--activity $(5) --activity-from $(6)) > $(3) 2>&1
