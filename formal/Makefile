BUILD ?= ../build/formal
THREADS ?= 2
LIMIT ?= 300

RUMUR_FLAGS = --pack-state off --colour off
CFLAGS = -O2 -mcx16

ORDER_RUNS = order_reads order_writes order_exclusive
order_reads_SET = -e 's/SCENARIO: 0;/SCENARIO: 0;/'
order_writes_SET = -e 's/SCENARIO: 0;/SCENARIO: 1;/'
order_exclusive_SET = -e 's/SCENARIO: 0;/SCENARIO: 2;/'

.PHONY: model rules rumur $(ORDER_RUNS) reasm

model: $(ORDER_RUNS) reasm

rumur:
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }

# verify MODEL RUN SED-ARGS THREADS: build one verifier and run it under the limit
define verify
	@mkdir -p $(BUILD)
	sed $(3) $(1).m > $(BUILD)/$(2).m
	rumur $(RUMUR_FLAGS) --threads $(4) --output $(BUILD)/$(2).c $(BUILD)/$(2).m
	cc $(CFLAGS) -o $(BUILD)/$(2) $(BUILD)/$(2).c -lpthread
	@status=0; timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1 || status=$$?; \
	  if [ $$status = 124 ]; then echo "$(2): over the $(LIMIT) s limit"; fi; \
	  grep -E 'Assertion failed|Invariant|liveness property|deadlock|error\(s\) found|rules fired in' $(BUILD)/$(2).log \
	    | sed 's/^[[:space:]]*/$(2): /'; \
	  exit $$status
endef

$(ORDER_RUNS): rumur
	$(call verify,hbsr_order,$@,$($@_SET),$(THREADS))

reasm: rumur
	$(call verify,hbsr_reasm,$@,-e '',$(THREADS))

# each design rule taken out in turn must give its counterexample; one
# thread keeps the breadth-first trace the shortest
RULE_CASES = \
  hold_reads:0:SAME_ID_HOLD:same-id \
  hold_writes:1:SAME_ID_HOLD:same-id \
  xread_waits:2:XREAD_WAITS_FOR_WRITES:not.atomic \
  xwrite_blocks:2:XWRITE_BLOCKS_WRITES:not.atomic \
  xpass_clears:2:XPASS_CLEARS_OTHERS:not.atomic \
  xfail_own:2:XFAIL_CLEARS_OWN_ONLY:failed.with.no.write

rules: rumur
	@mkdir -p $(BUILD)
	@fail=0; for case in $(RULE_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; scenario=$${rest%%:*}; rest=$${rest#*:}; \
	  flag=$${rest%%:*}; expect=$${rest#*:}; \
	  sed -e "s/SCENARIO: 0;/SCENARIO: $$scenario;/" -e "s/$$flag: true;/$$flag: false;/" \
	    hbsr_order.m > $(BUILD)/rule_$$name.m; \
	  rumur $(RUMUR_FLAGS) --threads 1 --output $(BUILD)/rule_$$name.c $(BUILD)/rule_$$name.m > /dev/null && \
	  cc $(CFLAGS) -o $(BUILD)/rule_$$name $(BUILD)/rule_$$name.c -lpthread || exit 1; \
	  timeout $(LIMIT) $(BUILD)/rule_$$name > $(BUILD)/rule_$$name.log 2>&1; status=$$?; \
	  if [ $$status = 1 ] && grep -q "Assertion failed.*$$expect" $(BUILD)/rule_$$name.log; then \
	    echo "$$name: counterexample without $$flag"; \
	  else \
	    echo "$$name: no counterexample without $$flag (exit $$status)"; fail=1; \
	  fi; \
	done; exit $$fail
