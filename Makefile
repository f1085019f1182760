# ============================================================================
# Makefile : Waikato-TSA build and checks
# ============================================================================

TOP      := tsa
BUILD    := build/$(TOP)
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
YOSYS    := yosys
SIGNOFF  := signoff

export RUN_DIR     := $(BUILD)
export DESIGN_JSON := design.json

# yosys-abc hangs where TMPDIR is long.
export TMPDIR := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := place
.PHONY: synth scan floorplan grid place ci-flow check-flow check-floorplan clean FORCE

# ============================================================================
# Flow
# ============================================================================

synth:     $(BUILD)/1_synth.v
scan:      $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
grid:      $(BUILD)/4_grid.odb
place:     $(BUILD)/5_place.odb

# Each stage depends on a digest of its inputs, which is rewritten only when
# their content changes, so that a touched file alone rebuilds nothing.
INPUTS_synth     := $(RTL) design.json flow/config.tcl flow/synth.tcl
INPUTS_scan      := $(BUILD)/1_synth.v flow/config.tcl flow/scan.tcl
INPUTS_floorplan := $(BUILD)/2_scan.odb flow/config.tcl flow/floorplan.tcl
INPUTS_grid      := $(BUILD)/3_floorplan.odb flow/config.tcl flow/grid.tcl
INPUTS_place     := $(BUILD)/4_grid.odb flow/config.tcl flow/place.tcl constraints/tsa_func.sdc

.SECONDEXPANSION:
$(BUILD)/%.digest: $$(INPUTS_$$*) FORCE
	@mkdir -p $(LOGS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stage writes its log beside the checkpoints and shows its end on failure.
define stage
	@echo "== $(1)"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

$(BUILD)/1_synth.v: $(BUILD)/synth.digest
	$(call stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_scan.odb: $(BUILD)/scan.digest
	$(call stage,2_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/3_floorplan.odb: $(BUILD)/floorplan.digest
	$(call stage,3_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/4_grid.odb: $(BUILD)/grid.digest
	$(call stage,4_grid,$(OPENROAD) flow/grid.tcl)

$(BUILD)/5_place.odb: $(BUILD)/place.digest
	$(call stage,5_place,$(OPENROAD) flow/place.tcl)
	@cat $(BUILD)/reports/place.rpt

# ============================================================================
# Flow checks
# ============================================================================

# Both modes' constraints on the placed design: names that match nothing,
# unconstrained endpoints, macro legality and supply connections. A copy of
# the functional constraints with a stale name must fail.
check-flow: $(BUILD)/5_place.odb
	$(call stage,check_func,env MODE=func $(OPENROAD) flow/check.tcl)
	$(call stage,check_shift,env MODE=shift $(OPENROAD) flow/check.tcl)
	@echo "== check_unmatched (must fail)"
	@if env MODE=func SDC=tests/cases/constraints_unmatched.sdc $(OPENROAD) flow/check.tcl \
	        > $(LOGS)/check_unmatched.log 2>&1; then \
	    echo "flow/check.tcl passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "FAIL.*STA-0349" $(LOGS)/check_unmatched.log || { tail $(LOGS)/check_unmatched.log; exit 1; }

# The placed design must pass, and a copy with a south SRAM turned to R0
# must fail on that SRAM.
check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) tests/check_floorplan.tcl
	@echo "== check_floorplan rotated SRAM (must fail)"
	@if env FLOORPLAN_CASE=tests/cases/floorplan_rotated_sram.tcl $(OPENROAD) tests/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_case.log 2>&1; then \
	    echo "tests/check_floorplan.tcl passed a rotated SRAM"; exit 1; \
	fi
	@grep "^FAIL  sram_spectrum1" $(LOGS)/check_floorplan_case.log || { tail $(LOGS)/check_floorplan_case.log; exit 1; }

ci-flow: check-flow check-floorplan
	$(SIGNOFF) run signoff/tsa.toml --early $(BUILD)/5_place.odb

# ============================================================================
# Tests
# ============================================================================

.PHONY: test
test:
	bash tests/run_tests.sh

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BUILD)
