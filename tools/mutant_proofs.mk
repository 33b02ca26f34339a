# Equivalence proofs of surviving mutants

# Settings
# The Makefile includes this file after its own settings, whose BUILD_DIR and
# RTL_FILES it uses. Each job proves a unit of the RTL equal to the same unit
# with one mutant applied, from tests/cases/mutant_NUMBER.patch, at the unit's
# ports. Both designs start from a reset; registers are not paired, so the
# mutant may hold other values where no port shows them.
MP_DIR := $(BUILD_DIR)/mutant_proofs
MP_WALL ?= 2700
MP_SEARCH ?= 2400
MP_THREADS ?= 4
MP_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MP_LIBS = $(MP_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MP_LIB_DIR)/fakeram7_256x256.lib $(MP_LIB_DIR)/fakeram_256x64.lib
MP_LANE_FILES := $(addprefix rtl/,jq_sram_256x256.sv jq_sram_256x64.sv jq_lane_stage.sv jq_issue.sv jq_hash.sv jq_window.sv jq_align.sv jq_compare.sv jq_match.sv jq_huff.sv jq_pack.sv jq_lane_queue.sv jq_lane.sv)

# Programs
# Both designs go through the open synthesis tool's reader and are mapped to
# its one-bit gate cells, so that their registers keep the same names. No
# optimisation runs but two: the undefined mux inputs that its process pass
# leaves are removed (and reads past the end of an array, which both designs
# make alike, read 0), and asynchronous loads with a constant value become
# resets, since the checker reads no asynchronous load cell.
MP_READER = yosys -q
MP_CHECK = eqcheck
MP_READER_STEPS = proc; opt_expr -mux_undef; opt_clean; flatten; opt_dff -nodffe -nosdff; memory_map; techmap; opt_expr -mux_undef; setundef -zero; opt_clean

# Jobs
# The whole block runs in functional use (scan_en and test_mode at 0), from
# both resets held for four core cycles. The lane job takes the lane alone,
# whose command inputs are then free of the dispatcher's room rule.
MP_TOP_CLOCKS := 'clk', 'tck'
MP_TOP_RESET := 'rst_n': 0, 'trst_n': 0
MP_TOP_CYCLES := 4
MP_TOP_CONSTANTS := 'scan_en': 0, 'test_mode': 0

# Jobs that must pass
MP_PROOFS := 29

# Take the settings of one job
# $(1) job name, $(2) patch number, $(3) unit, $(4) sources, $(5) parameters
# of the unit, $(6) clocks, $(7) reset, $(8) reset cycles, $(9) constants.
define mutant_job
MP_PATCH_$(1) := tests/cases/mutant_$(2).patch
MP_UNIT_$(1) := $(3)
MP_FILES_$(1) := $(4)
MP_PARAMS_$(1) := $(5)
MP_CLOCKS_$(1) := $(6)
MP_RESET_$(1) := $(7)
MP_CYCLES_$(1) := $(8)
MP_CONSTANTS_$(1) := $(9)
endef

$(eval $(call mutant_job,29,29,joaquinite,$$(RTL_FILES),,$$(MP_TOP_CLOCKS),$$(MP_TOP_RESET),$$(MP_TOP_CYCLES),$$(MP_TOP_CONSTANTS)))
# Jobs that end with a difference, kept to repeat it: mutant 11 at the
# context store macro's pins, mutant 29 in the lane alone, and a shift that
# is never equivalent, which shows that a job can fail.
$(eval $(call mutant_job,11,11,joaquinite,$$(RTL_FILES),,$$(MP_TOP_CLOCKS),$$(MP_TOP_RESET),$$(MP_TOP_CYCLES),$$(MP_TOP_CONSTANTS)))
$(eval $(call mutant_job,29_lane,29,jq_lane,$$(MP_LANE_FILES),-G MUTANT=1,'clk','rst': 1,1,))
$(eval $(call mutant_job,shift_stuck,shift_stuck,jq_lane,$$(MP_LANE_FILES),-G MUTANT=1,'clk','rst': 1,1,))

# Prove the jobs that must pass
.PHONY: mutant_proofs
mutant_proofs: $(addprefix mutant_proof_,$(MP_PROOFS))
	@echo "mutant_proofs PASS: $(MP_PROOFS)"

# Prove one job
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the real folder with both designs in in/.
.PHONY: mutant_proof_%
mutant_proof_%:
	@test -f "$(MP_PATCH_$*)" || { echo "mutant_proof_$* FAIL: no job named $*"; exit 1; }
	@echo "mutant_proof_$*: $(MP_UNIT_$*) against $(MP_PATCH_$*)"
	rm -rf $(MP_DIR)/$*
	mkdir -p $(MP_DIR)/$*/in $(MP_DIR)/$*/reference $(MP_DIR)/$*/source
	cp -r rtl $(MP_DIR)/$*/reference/
	cp -r rtl $(MP_DIR)/$*/source/
	patch -s -p1 -d $(MP_DIR)/$*/source < $(MP_PATCH_$*)
	cd $(MP_DIR)/$*/reference && $(MP_READER) -p "read_liberty -lib $(MP_LIBS); read_slang --ignore-assertions --top $(MP_UNIT_$*) $(MP_PARAMS_$*) $(MP_FILES_$*); hierarchy -top $(MP_UNIT_$*); $(MP_READER_STEPS); write_verilog -noattr -noexpr ../in/design.v" > ../reference.log 2>&1 || { tail -30 ../reference.log; exit 1; }
	cd $(MP_DIR)/$*/source && $(MP_READER) -p "read_liberty -lib $(MP_LIBS); read_slang --ignore-assertions --top $(MP_UNIT_$*) $(MP_PARAMS_$*) $(MP_FILES_$*); hierarchy -top $(MP_UNIT_$*); $(MP_READER_STEPS); write_verilog -noattr -noexpr ../in/mutant.v" > ../mutant.log 2>&1 || { tail -30 ../mutant.log; exit 1; }
	@work=$$(realpath $(MP_DIR)/$*); \
	{ \
	  echo "input_paths:"; \
	  echo "  - 'in/design.v'"; \
	  echo "  - 'in/mutant.v'"; \
	  echo "verilog_design1_top: '$(MP_UNIT_$*)'"; \
	  echo "verilog_design2_top: '$(MP_UNIT_$*)'"; \
	  echo "liberty_files: [$$(for lib in $(MP_LIBS); do printf "'%s', " $$(realpath $$lib); done | sed 's/, $$//')]"; \
	  echo "mode: reset"; \
	  echo "fine_cells: both"; \
	  echo "clock: [$(MP_CLOCKS_$*)]"; \
	  echo "control_rule: off"; \
	  echo "reset: {$(MP_RESET_$*)}"; \
	  echo "reset_cycles: $(MP_CYCLES_$*)"; \
	  echo "constants: {$(MP_CONSTANTS_$*)}"; \
	  echo "threads: $(MP_THREADS)"; \
	  echo "budget_wall_s: $(MP_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "trace_vcd: difference.vcd"; \
	} > $$work/job.yaml; \
	start=$$(date +%s); \
	( cd $$work && EQCHECK_SEARCH_S=$(MP_SEARCH) $(MP_CHECK) --config job.yaml > eqcheck.out 2>&1 ); \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -E "Found difference for|Verdict" $$work/eqcheck.out; \
	if [ $$status -eq 0 ]; then \
	  echo "mutant_proof_$* PASS: $(MP_UNIT_$*) with $(MP_PATCH_$*) equals the RTL at its ports ($$seconds s)"; \
	else \
	  echo "mutant_proof_$* FAIL: exit $$status ($$seconds s); see $$work/eqcheck.out"; \
	fi; \
	exit $$status
