# Equivalence of the placed netlist with the RTL

# Settings
# The Makefile includes this file after its own settings, whose BUILD_DIR,
# RTL_FILES, SYNTH_DIR, LAYOUT_DIR and LAYOUT it uses.
# The last placement stage has its scan chains stitched; scan_en at 0 holds
# them out of the function, and the scan outputs are compared on neither side.
# The placed design passes in about a minute. A faulty netlist mostly ends
# with no answer (exit 2) when the wall budget runs out, so the budget is also
# the time that a failing run takes.
EQ_STAGE ?= 3_3_place
EQ_WALL ?= 600
EQ_THREADS ?= 8
EQ_DIR := $(BUILD_DIR)/equivalence
EQ_HINTS := $(SYNTH_DIR)/hints
EQ_CLOCKS := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
EQ_CONSTANTS := scan_en=0
EQ_REMOVED_PORTS := scan_out
EQ_JOB_SETTINGS = EQ_CLOCKS="$(EQ_CLOCKS)" EQ_CONSTANTS="$(EQ_CONSTANTS)" EQ_REMOVED_PORTS="$(EQ_REMOVED_PORTS)" EQ_WALL=$(EQ_WALL) EQ_THREADS=$(EQ_THREADS)

# Programs
EQ_REFERENCE = gatesyn tools/eqcheck_reference.tcl
EQ_CHECK = eqcheck

# Prove the stage equal to the RTL
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the netlist and reference in in/.
# Every run writes the netlist, reference and job anew, which takes seconds.
.PHONY: equivalence
equivalence: $(LAYOUT_DIR)/$(EQ_STAGE).odb
	@test -f $(EQ_HINTS)/hints.lec || { echo "equivalence FAIL: synthesis wrote no hints in $(EQ_HINTS); the proof needs them"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	EQ_ODB=$(LAYOUT_DIR)/$(EQ_STAGE).odb EQ_NETLIST=$(EQ_DIR)/in/net.v EQ_REMOVED_PORTS="$(EQ_REMOVED_PORTS)" $(LAYOUT) tools/eqcheck_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 || { tail -30 $(EQ_DIR)/netlist.log; exit 1; }
	$(EQ_JOB_SETTINGS) $(EQ_REFERENCE) $$(realpath $(EQ_DIR)) $$(realpath $(EQ_HINTS)) $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 || { tail -30 $(EQ_DIR)/reference.log; exit 1; }
	@work=$$(realpath $(EQ_DIR)); \
	start=$$(date +%s); \
	( cd $$work && $(EQ_CHECK) --config job.yaml > eqcheck.out 2>&1 ); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h "Verdict" $$work/eqcheck.out; \
	if [ $$status -eq 0 ]; then \
	  echo "equivalence PASS: $(EQ_STAGE) equals the RTL ($$seconds s)"; \
	else \
	  echo "equivalence FAIL: exit $$status on $(EQ_STAGE) ($$seconds s); see $$work/eqcheck.out"; \
	fi; \
	exit $$status
