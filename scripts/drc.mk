# further draws of the sign-off DRC windows, beside those of make signoff
DRC_SEEDS_hbsr_port ?= $(shell seq 1 53) $(shell seq 55 60) 200 204 216 229 255 308
DRC_SEEDS_hydrus_bsr ?= 1 2 4 13
DRC_JOBS ?= 4
DRC_DIR = $(BUILD)/signoff/drc
DRC_LEVELS = hbsr_port hydrus_bsr

.PHONY: drc-seeds drc-windows drc-windows-selftest $(addprefix drc-seeds-,$(DRC_LEVELS)) \
  $(addprefix drc-windows-,$(DRC_LEVELS))

drc-seeds: $(addprefix drc-seeds-,$(DRC_LEVELS))

$(addprefix drc-seeds-,$(DRC_LEVELS)): drc-seeds-%:
	@status=0; for seed in $(DRC_SEEDS_$*); do \
	  signoff run signoff/$*.toml --only drc --seed $$seed -j $(DRC_JOBS) --out $(DRC_DIR)/$*_seed$$seed \
	    > $(DRC_DIR)/$*_seed$$seed.log 2>&1 || status=1; tail -1 $(DRC_DIR)/$*_seed$$seed.log; \
	done; exit $$status

# the windows that the run of make signoff and each further seed drew, and their union
drc-windows: $(addprefix drc-windows-,$(DRC_LEVELS))

$(addprefix drc-windows-,$(DRC_LEVELS)): drc-windows-%:
	@mkdir -p runs/drc
	$(PYTHON) scripts/drc_windows.py --out runs/drc/$*_windows.txt --runs default=$(BUILD)/signoff/$* \
	  $(foreach seed,$(DRC_SEEDS_$*),seed$(seed)=$(DRC_DIR)/$*_seed$(seed))

# two windows drawn into one file fit no single window
DRC_BAD = $(DRC_DIR)/bad

drc-windows-selftest:
	@rm -rf $(DRC_BAD) && mkdir -p $(DRC_BAD)/drc
	@$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.read(sys.argv[2]); layout.write(sys.argv[3])' $(BUILD)/signoff/hbsr_port/drc/window0.gds \
	  $(BUILD)/signoff/hbsr_port/drc/window1.gds $(DRC_BAD)/drc/window0.gds
	@cp $(BUILD)/signoff/hbsr_port/report.json $(DRC_BAD)/report.json
	@$(call must_fail,window table with two windows in one file,$(DRC_BAD).log,MISS drc windows: .* fit 0 windows,\
	  $(PYTHON) scripts/drc_windows.py --runs bad=$(DRC_BAD) --out $(DRC_BAD)/windows.txt)
	@rm -rf $(DRC_BAD)_unjudged && mkdir -p $(DRC_BAD)_unjudged/drc
	@cp $(BUILD)/signoff/hbsr_port/drc/window0.gds $(DRC_BAD)_unjudged/drc/window0.gds
	@$(call must_fail,window table with a run that has no passing drc check,$(DRC_BAD)_unjudged.log,MISS drc windows: bad has no passing drc check,\
	  $(PYTHON) scripts/drc_windows.py --runs bad=$(DRC_BAD)_unjudged --out $(DRC_BAD)_unjudged/windows.txt)
