# ==============================================================================
# race_sim.mk    Reset-race runs of the testbench in the simulator
# ==============================================================================

SIM_EXE ?= poppy

.PHONY: race-sim test-race-sim

# The runs force nets inside the block, which the sign-off bench may not do,
# so they run on a patched copy of the bench in RACE_DIR. test-race-sim runs
# them on faulty RTL, where the runs named for each fault must fail: the RTL
# from before the mend, and each finding of the mend's review put back alone.
RACE_DIR      ?= $(BUILD)/races
RACE_TESTS    ?= late_stop xfer_race table_cut release_order done_race queued_write
RACE_PATCH     = tests/races/bench.patch
RACE_FAULTS   ?= unmended:late_stop,xfer_race,table_cut review_c1:release_order \
                 review_c2:done_race review_c3:queued_write
RACE_THREADS  ?= 4
RACE_TIMEOUT  ?= 600

# Run folder $(1) with the RTL of this tree, patched by $(2) where given
define race_folder
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	ln -s $(abspath tests) $(1)/tests
	patch -p1 -s --no-backup-if-mismatch -d $(1) < $(RACE_PATCH)
	$(if $(2),patch -p1 -s --no-backup-if-mismatch -d $(1) < $(2))
endef

# The runs $(2) in folder $(1), each log beside it
define race_runs
	@for test in $(2); do \
	  (cd $(1) && timeout --kill-after=30 $(RACE_TIMEOUT) $(SIM_EXE) sim -f tb/bench.f --top hepatica_bev_tb \
	     --threads $(RACE_THREADS) --build-threads $(RACE_THREADS) --seed 1 +test=$$test +seed=1) \
	    > $(1)/$$test.log 2>&1; echo "$$? $$test" >> $(1)/exits.txt; done
endef

race-sim:
	$(call race_folder,$(RACE_DIR)/mended,)
	$(call race_runs,$(RACE_DIR)/mended,$(RACE_TESTS))
	@status=0; for test in $(RACE_TESTS); do \
	  log=$(RACE_DIR)/mended/$$test.log; \
	  last=$$(grep -v 'warning' $$log | grep -E '^BENCH (PASS|FAIL)' | tail -n 1); \
	  grep -h "CHECK FAILED" $$log | head -n 5; \
	  if grep -q "^0 $$test$$" $(RACE_DIR)/mended/exits.txt && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q "CHECK FAILED" $$log; then echo "race run $$test: pass"; \
	  else echo "race run $$test: FAIL, see $$log"; status=1; fi; done; exit $$status

test-race-sim: $(addprefix test-race-sim-,$(foreach fault,$(RACE_FAULTS),$(firstword $(subst :, ,$(fault)))))

$(foreach fault,$(RACE_FAULTS),$(eval race_tests_$(firstword $(subst :, ,$(fault))) = $(subst $(comma), ,$(lastword $(subst :, ,$(fault))))))

test-race-sim-%:
	$(call race_folder,$(RACE_DIR)/$*,tests/races/$*.patch)
	$(call race_runs,$(RACE_DIR)/$*,$(race_tests_$*))
	@status=0; for test in $(race_tests_$*); do \
	  log=$(RACE_DIR)/$*/$$test.log; \
	  if ! grep -q "^0 $$test$$" $(RACE_DIR)/$*/exits.txt && grep -q "CHECK FAILED" $$log && \
	     grep -q "^BENCH FAIL" $$log; then \
	    echo "race run $$test on the $* RTL: fails as it must"; grep -h "CHECK FAILED" $$log | head -n 2; \
	  else echo "race run $$test on the $* RTL: FAIL, it was not caught, see $$log"; status=1; fi; done; \
	  exit $$status
