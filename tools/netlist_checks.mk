# ==============================================================================
# netlist_checks.mk    Equivalence and simulations of the layout netlist
# ==============================================================================

EQUIV_EXE ?= eqcheck
SIM_EXE   ?= poppy

.PHONY: equiv scan-sim xprop-sim

empty :=
space := $(empty) $(empty)
comma := ,

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses inputs in its working folder and any path through a
# symbolic link. It therefore runs in the real build folder, with its inputs
# and the synthesis stages one folder below, so EQUIV_DIR must be a folder of
# the build folder itself. NETLIST_BUILD names another build folder, such as
# the ECO's, for all of these checks.
NETLIST_BUILD ?= $(BUILD)
EQUIV_DIR     ?= $(NETLIST_BUILD)/equiv
EQUIV_THREADS ?= 4

# A passing proof takes a small part of this. A faulty netlist can take most
# of it, and one that runs out ends without an answer, which fails too.
EQUIV_BUDGET  ?= 600
EQUIV_LIBERTY  = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIB_FILES),'$(lib)')))

equiv: $(CHECK_NETLIST) tools/eqcheck_job.yaml tests/netlist/remove_ports.py tests/netlist/merge_copies.py
	@test -d $(SYNTH_STAGES) || { echo "missing $(SYNTH_STAGES): synthesis has not run"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/reference.v \
	  $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	python3 tests/netlist/remove_ports.py $(CHECK_NETLIST) $(EQUIV_DIR)/ported.v --ports scan_out
	python3 tests/netlist/merge_copies.py $(EQUIV_DIR)/ported.v $(EQUIV_DIR)/netlist.v --liberty $(SLOW_LIB_FILES)
	sed -e "s|@INPUTS@|$(notdir $(EQUIV_DIR))|g" -e "s|@HINTS@|$(notdir $(SYNTH_STAGES))|g" \
	  -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	@cd "$$(realpath $(NETLIST_BUILD))" && start=$$(date +%s); \
	  $(EQUIV_EXE) --config $(notdir $(EQUIV_DIR))/job.yaml > $(notdir $(EQUIV_DIR))/run.log 2>&1; status=$$?; \
	  grep -h "Found difference\|diagnosis:\|Verdict:" $(notdir $(EQUIV_DIR))/run.log; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "Verdict: EQUIVALENT (exit 0)" $(notdir $(EQUIV_DIR))/run.log; then \
	    tail -n 20 $(notdir $(EQUIV_DIR))/run.log; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------

# Four-state simulation of the kit's cell and memory models without their
# timing, so every cell switches in zero time.
SIM_SEED    ?= 1
SIM_THREADS ?= 4
SIM_RUN      = $(SIM_EXE) sim -f tests/netlist/models.f -nospecify --threads $(SIM_THREADS) --seed $(SIM_SEED)

SCAN_SIM_DIR    ?= $(NETLIST_BUILD)/scan_sim
SCAN_STITCH_LOG ?= $(NETLIST_BUILD)/3_4_cloned.log
XPROP_SIM_DIR   ?= $(NETLIST_BUILD)/xprop_sim
XPROP_TB        ?= tests/netlist/xprop_tb.sv

scan-sim: $(CHECK_NETLIST) tests/netlist/scan_chains.py tests/netlist/scan_shift_tb.sv tests/netlist/models.f
	rm -rf $(SCAN_SIM_DIR)
	mkdir -p $(SCAN_SIM_DIR)
	python3 tests/netlist/scan_chains.py $(CHECK_NETLIST) --liberty $(SLOW_LIB_FILES) \
	  --stitch-log $(SCAN_STITCH_LOG) --include $(SCAN_SIM_DIR)/scan_chains.svh > $(SCAN_SIM_DIR)/chains.txt; status=$$?; \
	  cat $(SCAN_SIM_DIR)/chains.txt; exit $$status
	@$(SIM_RUN) $(CHECK_NETLIST) +incdir+$(SCAN_SIM_DIR) tests/netlist/scan_shift_tb.sv --top scan_shift_tb \
	  > $(SCAN_SIM_DIR)/sim.log 2>&1; status=$$?; \
	  grep -h "CHECK FAILED\|^Chain\|^ *[0-9]\+  \|^Macro\|SCAN SHIFT" $(SCAN_SIM_DIR)/sim.log | head -n 60; \
	  if [ $$status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" $(SCAN_SIM_DIR)/sim.log; then \
	    echo "simulation exit $$status, end of its log:"; tail -n 20 $(SCAN_SIM_DIR)/sim.log; exit 1; \
	  fi

xprop-sim: $(CHECK_NETLIST) $(XPROP_TB) tests/netlist/models.f
	rm -rf $(XPROP_SIM_DIR)
	mkdir -p $(XPROP_SIM_DIR)
	@$(SIM_RUN) $(CHECK_NETLIST) $(XPROP_TB) --top xprop_tb > $(XPROP_SIM_DIR)/sim.log 2>&1; status=$$?; \
	  grep -h "CHECK FAILED\|^Read\|^Samples\|XPROP" $(XPROP_SIM_DIR)/sim.log | head -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q "^XPROP PASS" $(XPROP_SIM_DIR)/sim.log; then \
	    echo "simulation exit $$status, end of its log:"; tail -n 20 $(XPROP_SIM_DIR)/sim.log; exit 1; \
	  fi
