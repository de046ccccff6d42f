# ==============================================================================
# frame_sim.mk    Full-frame testbench run in the simulator
# ==============================================================================

SIM_EXE ?= poppy

.PHONY: frame-sim test-frame-sim

# The wall-time limit stops a run that hangs below the testbench's own
# watchdog, and fails the target.
FRAME_SIM_THREADS ?= 4
FRAME_SIM_SEED    ?= 1
FRAME_SIM_TIMEOUT ?= 600
FRAME_SIM_RUN      = timeout --kill-after=30 $(FRAME_SIM_TIMEOUT) \
                     $(SIM_EXE) sim -f tb/bench.f --top hepatica_bev_tb --threads $(FRAME_SIM_THREADS) \
                     --build-threads $(FRAME_SIM_THREADS) --seed $(FRAME_SIM_SEED) \
                     +test=frame +seed=$(FRAME_SIM_SEED)

# ------------------------------------------------------------------------------
# Full-frame run
# ------------------------------------------------------------------------------

frame-sim: frame-case
	@start=$$(date +%s); \
	  $(FRAME_SIM_RUN) +case_dir=$(FRAME_DIR)/cases > $(FRAME_DIR)/sim.log 2>&1; status=$$?; \
	  grep -h "CHECK FAILED\|frame [0-9]* done\|^BENCH" $(FRAME_DIR)/sim.log | head -n 40; \
	  echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "simulation stopped at the limit of $(FRAME_SIM_TIMEOUT) s"; exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || grep -q "CHECK FAILED" $(FRAME_DIR)/sim.log || \
	     [ "$$(tail -n 1 $(FRAME_DIR)/sim.log)" != "BENCH PASS" ]; then \
	    echo "end of the log:"; tail -n 20 $(FRAME_DIR)/sim.log; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Check of the full-frame run on a bad case
# ------------------------------------------------------------------------------

# The copy with one changed BEV cell and one changed evidence word must fail
# the run, with those two mismatches and no other.
test-frame-sim: frame-case-bad
	@start=$$(date +%s); \
	  $(FRAME_SIM_RUN) +case_dir=$(FRAME_DIR)/bad > $(FRAME_DIR)/sim_bad.log 2>&1; status=$$?; \
	  grep -h "CHECK FAILED\|^BENCH" $(FRAME_DIR)/sim_bad.log | head -n 20; \
	  echo "simulation exit $$status after $$(( $$(date +%s) - start )) s"; \
	  failures=$$(grep -c "CHECK FAILED" $(FRAME_DIR)/sim_bad.log); \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ $$status -ne 137 ] && [ $$failures -eq 2 ] && \
	     grep -q "CHECK FAILED: BEV cell $(FRAME_BAD_CELL) " $(FRAME_DIR)/sim_bad.log && \
	     grep -q "CHECK FAILED: evidence word $(FRAME_BAD_WORD) " $(FRAME_DIR)/sim_bad.log && \
	     grep -q "^BENCH FAIL" $(FRAME_DIR)/sim_bad.log; then \
	    echo "frame-sim test: pass (the changed cell and word fail the run)"; \
	  else \
	    echo "frame-sim test: FAIL (expected a failed run with exactly those two mismatches)"; exit 1; \
	  fi
