# ============================================================================
# Makefile : Waikato-TSA build and checks
# ============================================================================

TOP      := tsa
BUILD    := build/$(TOP)
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_init -exit
YOSYS    := yosys
SIGNOFF  := signoff

export LEVEL       := $(TOP)
export RUN_DIR     := $(BUILD)
export DESIGN_JSON := design.json

# yosys-abc hangs where TMPDIR is long.
export TMPDIR := /tmp

# RTL sources
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := place
.PHONY: synth scan floorplan grid place ci-flow check-flow check-floorplan check-stitch clean FORCE

# ============================================================================
# Flow
# ============================================================================

synth:     $(BUILD)/1_synth.v
scan:      $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
grid:      $(BUILD)/4_grid.odb
place:     $(BUILD)/5_place.odb

# Each stage depends on a digest of its inputs, which is rewritten only when
# their content changes, so that a touched file alone rebuilds nothing. The
# digest is written through a file named by the recipe shell's process ID,
# so makes that run side by side (the chains of make test) never remove
# each other's file.
write_digest = tmp=$@.new.$$$$; sha256sum $(1) > $$tmp || { rm -f $$tmp; exit 1; }; \
	if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi

INPUTS_synth     := $(RTL) flow/config.tcl flow/synth.tcl
INPUTS_scan      := $(BUILD)/1_synth.v flow/config.tcl flow/scan.tcl
INPUTS_floorplan := $(BUILD)/2_scan.odb flow/config.tcl flow/floorplan.tcl
INPUTS_grid      := $(BUILD)/3_floorplan.odb flow/config.tcl flow/grid.tcl
INPUTS_place     := $(BUILD)/4_grid.odb flow/config.tcl flow/place.tcl flow/mirroring.tcl flow/chains.tcl constraints/tsa_func.sdc

.SECONDEXPANSION:
$(BUILD)/%.digest: $$(INPUTS_$$*) FORCE
	@mkdir -p $(LOGS)
	@$(call write_digest,$(INPUTS_$*))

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
# Back end
# ============================================================================

.PHONY: stitch cts route finish gds picture

stitch: $(BUILD)/5_1_stitch.odb
cts:    $(BUILD)/5_3_hold.odb
route:  $(BUILD)/5_4_route.odb
finish: $(BUILD)/6_final.odb
gds:    $(BUILD)/6_final.gds

BACKEND := flow/config.tcl flow/config_backend.tcl flow/corners.tcl

INPUTS_stitch := $(BUILD)/5_place.odb $(BACKEND) flow/stitch.tcl flow/mirroring.tcl constraints/tsa_func.sdc
INPUTS_cts    := $(BUILD)/5_1_stitch.odb $(BACKEND) flow/cts.tcl flow/mirroring.tcl flow/chains.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc
INPUTS_hold   := $(BUILD)/5_2_cts.odb $(BACKEND) flow/hold.tcl flow/mirroring.tcl constraints/tsa_shift.sdc
INPUTS_route  := $(BUILD)/5_3_hold.odb $(BACKEND) flow/route.tcl flow/mirroring.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc
INPUTS_finish := $(BUILD)/5_4_route.odb $(BACKEND) flow/finish.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc
INPUTS_gds    := $(BUILD)/6_final.odb flow/gds.py

$(BUILD)/5_1_stitch.odb: $(BUILD)/stitch.digest
	$(call stage,5_1_stitch,$(OPENROAD) flow/stitch.tcl)

$(BUILD)/5_2_cts.odb: $(BUILD)/cts.digest
	$(call stage,5_2_cts,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD)/reports/cts.rpt

$(BUILD)/5_3_hold.odb: $(BUILD)/hold.digest
	$(call stage,5_3_hold,$(OPENROAD) flow/hold.tcl)
	@cat $(BUILD)/reports/hold.rpt

$(BUILD)/5_4_route.odb: $(BUILD)/route.digest
	$(call stage,5_4_route,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD)/reports/route.rpt

$(BUILD)/6_final.odb: $(BUILD)/finish.digest
	$(call stage,6_finish,$(OPENROAD) flow/finish.tcl)
	@cat $(BUILD)/reports/final.rpt

# The stream reads the DEF with the LEF and GDS files that finish.tcl lists
# beside it, by absolute path.
$(BUILD)/6_final.gds: $(BUILD)/gds.digest
	$(call stage,6_gds,klayout -zz -r flow/gds.py -rd manifest=$(BUILD)/6_final.stream.json)

picture: $(BUILD)/6_final.gds
	$(call stage,6_picture,klayout -zz -r flow/picture.py -rd manifest=$(BUILD)/6_final.stream.json -rd image=runs/layout.png)

# ============================================================================
# Flow checks
# ============================================================================

# Both modes' constraints on the placed design: names that match nothing,
# unconstrained endpoints, macro legality and supply connections. A copy of
# the functional constraints with a stale name must fail, and so must a
# LEVEL that flow/config.tcl does not list.
check-flow: $(BUILD)/5_place.odb
	$(call stage,check_func,env MODE=func $(OPENROAD) flow/check.tcl)
	$(call stage,check_shift,env MODE=shift $(OPENROAD) flow/check.tcl)
	@echo "== check_unmatched (must fail)"
	@if env MODE=func SDC=tests/cases/constraints_unmatched.sdc $(OPENROAD) flow/check.tcl \
	        > $(LOGS)/check_unmatched.log 2>&1; then \
	    echo "flow/check.tcl passed a constraint that matches nothing"; exit 1; \
	fi
	@grep -q "FAIL.*STA-0349" $(LOGS)/check_unmatched.log || { tail $(LOGS)/check_unmatched.log; exit 1; }
	@echo "== check_level unknown level (must fail)"
	@if env LEVEL=tsa_slow MODE=func $(OPENROAD) flow/check.tcl > $(LOGS)/check_level.log 2>&1; then \
	    echo "flow/config.tcl accepted an unknown level"; exit 1; \
	fi
	@grep -q "LEVEL tsa_slow is none of" $(LOGS)/check_level.log || { tail $(LOGS)/check_level.log; exit 1; }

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
	@echo "== check_floorplan capture flop far from its SRAM (must fail)"
	@if env FLOORPLAN_CASE=tests/cases/floorplan_far_capture.tcl $(OPENROAD) tests/check_floorplan.tcl \
	        > $(LOGS)/check_floorplan_far.log 2>&1; then \
	    echo "tests/check_floorplan.tcl passed a capture flop far from its pin"; exit 1; \
	fi
	@grep "^FAIL  capture_flops.*u_bank\[0\].*A_DOUT\[0\]" $(LOGS)/check_floorplan_far.log || { tail $(LOGS)/check_floorplan_far.log; exit 1; }

# Stitching must stop on a chain that ends on a synchronizer's first stage
# and on a flop left out of every chain. Each case runs in a folder of its
# own beside the placed database.
STITCH_CASES := stitch_first_stage_last:first.stage stitch_flop_left_out:SCD.is.on.no.net

check-stitch: $(BUILD)/5_place.odb
	@for entry in $(STITCH_CASES); do \
	    case=$${entry%%:*}; pattern=$${entry#*:}; dir=$(BUILD)/checks/$$case; \
	    echo "== stitch $$case (must fail)"; \
	    rm -rf $$dir; mkdir -p $$dir/reports; ln -s $(abspath $(BUILD)/5_place.odb) $$dir/5_place.odb; \
	    if env RUN_DIR=$$dir STITCH_CASE=tests/cases/$$case.tcl $(OPENROAD) flow/stitch.tcl > $$dir/stitch.log 2>&1; then \
	        echo "flow/stitch.tcl passed $$case"; exit 1; \
	    fi; \
	    grep -E "stitching faults, first .*$$pattern" $$dir/stitch.log || { tail $$dir/stitch.log; exit 1; }; \
	    test ! -e $$dir/5_1_stitch.odb || { echo "$$case wrote a database"; exit 1; }; \
	done

ci-flow: check-flow check-floorplan check-stitch
	$(SIGNOFF) run signoff/tsa.toml --early $(BUILD)/5_place.odb

# ============================================================================
# Tests
# ============================================================================

.PHONY: test
test:
	bash tests/run_tests.sh

.PHONY: check-scan check-xprop

CHECKS  := build/checks
SCAN_DB ?= $(BUILD)/5_1_stitch.odb
XPROP_NETLIST ?= $(BUILD)/1_synth.v

# Every chain of the stitched database must shift a pattern unaltered, after
# exactly its traced length. A copy with one chain link cut must fail the
# trace, and one with a flop's scan enable tied low must fail the shift.
check-scan: $(SCAN_DB)
	bash tests/check_scan.sh $(SCAN_DB)
	@mkdir -p $(CHECKS)
	@echo "== check_scan broken link (must fail)"
	@if bash tests/check_scan.sh $(SCAN_DB) tests/cases/scan_broken_link.tcl \
	        > $(CHECKS)/check_scan_link.log 2>&1; then \
	    echo "tests/check_scan.sh passed a broken chain"; exit 1; \
	fi
	@grep "^FAIL  trace: chain [0-9] breaks after" $(CHECKS)/check_scan_link.log || { tail $(CHECKS)/check_scan_link.log; exit 1; }
	@echo "== check_scan tied scan enable (must fail)"
	@if bash tests/check_scan.sh $(SCAN_DB) tests/cases/scan_enable_tied.tcl \
	        > $(CHECKS)/check_scan_enable.log 2>&1; then \
	    echo "tests/check_scan.sh passed a flop that does not shift"; exit 1; \
	fi
	@grep "^FAIL  scan shift: chain 8," $(CHECKS)/check_scan_enable.log || { tail $(CHECKS)/check_scan_enable.log; exit 1; }

# No control output of the synthesized netlist or the RTL may be unknown
# after any reset. A netlist whose output FIFO flops lost their reset must
# fail on m_axis_tvalid.
check-xprop: $(XPROP_NETLIST)
	bash tests/check_xprop.sh $(XPROP_NETLIST)
	@mkdir -p $(CHECKS)
	@echo "== check_xprop unreset output FIFO (must fail)"
	@if bash tests/check_xprop.sh $(XPROP_NETLIST) tests/cases/xprop_unreset_valid.sed \
	        > $(CHECKS)/check_xprop_case.log 2>&1; then \
	    echo "tests/check_xprop.sh passed an output without reset"; exit 1; \
	fi
	@grep -m 1 "power-up, both  *m_axis_tvalid  *x" $(CHECKS)/check_xprop_case.log || { tail $(CHECKS)/check_xprop_case.log; exit 1; }

# ============================================================================
# Final revision
# ============================================================================

# The final revision is the base RTL and bench with eco/tsa_final.patch,
# applied to a copy. Every stage runs at level tsa_final, whose settings
# (flow/levels/tsa_final.tcl) leave synthesis, scan replacement, floorplan
# and grid as the base's, so the outline, pins and grid are the base's.
# Spare cells go in after placement, and a repair stage on the sign-off
# extraction follows the filled database.
FINAL       := build/tsa_final
FINAL_SRC   := $(FINAL)/src
FINAL_JSON  := $(FINAL)/design.json
FINAL_LOGS  := $(FINAL)/logs
FINAL_LEVEL := flow/levels/tsa_final.tcl
FINAL_RC    := eco/flow/rc.tcl flow/extraction.tcl
FINAL_RUN   := env LEVEL=tsa_final RUN_DIR=$(FINAL) DESIGN_JSON=$(FINAL_JSON)

.PHONY: eco final-synth final-place final-spares final-stitch final-cts final-route final-finish final-repair final-gds

eco:          $(FINAL_JSON)
final-synth:  $(FINAL)/1_synth.v
final-place:  $(FINAL)/5_place.odb
final-spares: $(FINAL)/5_0_spares.odb
final-stitch: $(FINAL)/5_1_stitch.odb
final-cts:    $(FINAL)/5_3_hold.odb
final-route:  $(FINAL)/5_4_route.odb
final-finish: $(FINAL)/6_final.odb
final-repair: $(FINAL)/6_1_eco.odb
final-gds:    $(FINAL)/6_1_eco.gds

$(FINAL)/%.digest: $$(INPUTS_final_$$*) FORCE
	@mkdir -p $(FINAL_LOGS)
	@$(call write_digest,$(INPUTS_final_$*))

define final_stage
	@echo "== final $(1)"
	@$(2) > $(FINAL_LOGS)/$(1).log 2>&1 || { tail -30 $(FINAL_LOGS)/$(1).log; exit 1; }
endef

# The patch must apply exactly. An offset or fuzz stops the build, as a
# rejected hunk does.
INPUTS_final_eco := $(RTL) tb/tsa_tb.sv design.json eco/tsa_final.patch eco/design.py

$(FINAL_JSON): $(FINAL)/eco.digest
	@echo "== final eco patch"
	@rm -rf $(FINAL_SRC) && mkdir -p $(FINAL_SRC)
	@cp -r rtl tb $(FINAL_SRC)/
	@patch -d $(FINAL_SRC) -p1 -F0 --no-backup-if-mismatch < eco/tsa_final.patch \
	    > $(FINAL_LOGS)/patch.log 2>&1 || { cat $(FINAL_LOGS)/patch.log; exit 1; }
	@if grep -qiE "offset|fuzz" $(FINAL_LOGS)/patch.log; then \
	    cat $(FINAL_LOGS)/patch.log; echo "eco/tsa_final.patch does not apply exactly"; exit 1; \
	fi
	@python3 eco/design.py $(FINAL_SRC) > $@.new && mv $@.new $@

# Synthesis follows the patched RTL's content, so a change to the bench
# alone does not rebuild the layout.
FINAL_RTL := $(addprefix $(FINAL_SRC)/,$(RTL))
$(FINAL_RTL): $(FINAL_JSON)

INPUTS_final_synth     := $(FINAL_RTL) flow/config.tcl flow/synth.tcl $(FINAL_LEVEL)
INPUTS_final_scan      := $(FINAL)/1_synth.v flow/config.tcl flow/scan.tcl $(FINAL_LEVEL)
INPUTS_final_floorplan := $(FINAL)/2_scan.odb flow/config.tcl flow/floorplan.tcl $(FINAL_LEVEL)
INPUTS_final_grid      := $(FINAL)/3_floorplan.odb flow/config.tcl flow/grid.tcl $(FINAL_LEVEL)
INPUTS_final_place     := $(FINAL)/4_grid.odb flow/config.tcl flow/place.tcl flow/mirroring.tcl flow/chains.tcl constraints/tsa_func.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_spares    := $(FINAL)/5_place.odb flow/config.tcl eco/flow/spares.tcl $(FINAL_LEVEL)
INPUTS_final_stitch    := $(FINAL)/5_0_spares.odb $(BACKEND) flow/stitch.tcl flow/mirroring.tcl eco/flow/spare_chains.tcl constraints/tsa_func.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_cts       := $(FINAL)/5_1_stitch.odb $(BACKEND) flow/cts.tcl flow/mirroring.tcl flow/chains.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_hold      := $(FINAL)/5_2_cts.odb $(BACKEND) flow/hold.tcl flow/mirroring.tcl constraints/tsa_shift.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_route     := $(FINAL)/5_3_hold.odb $(BACKEND) flow/route.tcl flow/mirroring.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_finish    := $(FINAL)/5_4_route.odb $(BACKEND) flow/finish.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_repair    := $(FINAL)/6_final.odb $(BACKEND) eco/flow/repair.tcl eco/flow/extract.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(FINAL_LEVEL) $(FINAL_RC)
INPUTS_final_gds       := $(FINAL)/6_1_eco.odb flow/gds.py

$(FINAL)/1_synth.v: $(FINAL)/synth.digest
	$(call final_stage,1_synth,$(FINAL_RUN) $(YOSYS) -c flow/synth.tcl)

$(FINAL)/2_scan.odb: $(FINAL)/scan.digest
	$(call final_stage,2_scan,$(FINAL_RUN) $(OPENROAD) flow/scan.tcl)

$(FINAL)/3_floorplan.odb: $(FINAL)/floorplan.digest
	$(call final_stage,3_floorplan,$(FINAL_RUN) $(OPENROAD) flow/floorplan.tcl)

$(FINAL)/4_grid.odb: $(FINAL)/grid.digest
	$(call final_stage,4_grid,$(FINAL_RUN) $(OPENROAD) flow/grid.tcl)

$(FINAL)/5_place.odb: $(FINAL)/place.digest
	$(call final_stage,5_place,$(FINAL_RUN) $(OPENROAD) flow/place.tcl)
	@cat $(FINAL)/reports/place.rpt

# Spare cells go into free sites of the placement, and stitching reads that
# database and keeps the spare flops off the chains (stitch_input and
# chain_script of the level).
$(FINAL)/5_0_spares.odb: $(FINAL)/spares.digest
	$(call final_stage,5_0_spares,$(FINAL_RUN) $(OPENROAD) eco/flow/spares.tcl)
	@cat $(FINAL)/reports/spares.rpt

$(FINAL)/5_1_stitch.odb: $(FINAL)/stitch.digest
	$(call final_stage,5_1_stitch,$(FINAL_RUN) $(OPENROAD) flow/stitch.tcl)

$(FINAL)/5_2_cts.odb: $(FINAL)/cts.digest
	$(call final_stage,5_2_cts,$(FINAL_RUN) $(OPENROAD) flow/cts.tcl)
	@cat $(FINAL)/reports/cts.rpt

$(FINAL)/5_3_hold.odb: $(FINAL)/hold.digest
	$(call final_stage,5_3_hold,$(FINAL_RUN) $(OPENROAD) flow/hold.tcl)
	@cat $(FINAL)/reports/hold.rpt

$(FINAL)/5_4_route.odb: $(FINAL)/route.digest
	$(call final_stage,5_4_route,$(FINAL_RUN) $(OPENROAD) flow/route.tcl)
	@cat $(FINAL)/reports/route.rpt

$(FINAL)/6_final.odb: $(FINAL)/finish.digest
	$(call final_stage,6_finish,$(FINAL_RUN) $(OPENROAD) flow/finish.tcl)
	@cat $(FINAL)/reports/final.rpt

$(FINAL)/6_1_eco.odb: $(FINAL)/repair.digest
	$(call final_stage,6_1_repair,$(FINAL_RUN) $(OPENROAD) eco/flow/repair.tcl)
	@cat $(FINAL)/reports/eco.rpt

$(FINAL)/6_1_eco.gds: $(FINAL)/gds.digest
	$(call final_stage,6_gds,klayout -zz -r flow/gds.py -rd manifest=$(FINAL)/6_1_eco.stream.json)

# SHA-256 of each stage's netlist and DEF, written beside the stages and
# compared with a recorded run, by default the development build dev-7. A
# difference is reported, and with STAGES_EXACT=--exact (RELEASE=1 in make
# signoff) it fails. The stages are not rebuilt here.
STAGES          := 1_synth 2_scan 3_floorplan 4_grid 5_place 5_1_stitch 5_2_cts 5_3_hold 5_4_grt 5_4_route 6_final
FINAL_STAGES    := 1_synth 2_scan 3_floorplan 4_grid 5_place 5_0_spares 5_1_stitch 5_2_cts 5_3_hold 5_4_grt \
                   5_4_route 6_final 6_1_eco
STAGES_RECORD   ?= runs/stages/dev-7

.PHONY: stage-hashes final-stage-hashes
stage-hashes:
	bash flow/stage_hashes.sh $(BUILD) $(STAGES)
	python3 tests/compare_stages.py $(STAGES_EXACT) $(STAGES_RECORD)_tsa.sha256 $(BUILD)/stages.sha256
	@echo "== compare_stages unparsed record (must fail)"
	@if python3 tests/compare_stages.py tests/cases/stages_unparsed.sha256 $(BUILD)/stages.sha256 \
	        > $(BUILD)/stages_case.log 2>&1; then \
	    echo "tests/compare_stages.py passed an unparsed line"; exit 1; \
	fi
	@grep "unparsed line" $(BUILD)/stages_case.log || { cat $(BUILD)/stages_case.log; exit 1; }
	@echo "== compare_stages --exact with one hash changed (must fail)"
	@sed -e '1s/0$$/X/;1s/[1-9a-f]$$/0/;1s/X$$/1/' $(BUILD)/stages.sha256 > $(BUILD)/stages_changed.sha256
	@if python3 tests/compare_stages.py --exact $(BUILD)/stages_changed.sha256 $(BUILD)/stages.sha256 \
	        > $(BUILD)/stages_exact.log 2>&1; then \
	    echo "tests/compare_stages.py --exact passed a changed hash"; exit 1; \
	fi
	@grep "a rebuild must equal" $(BUILD)/stages_exact.log || { cat $(BUILD)/stages_exact.log; exit 1; }

final-stage-hashes:
	bash flow/stage_hashes.sh $(FINAL) $(FINAL_STAGES)
	python3 tests/compare_stages.py $(STAGES_EXACT) $(STAGES_RECORD)_tsa_final.sha256 $(FINAL)/stages.sha256

# The speed grade against the record that FAST_STAGES_RECORD names: the
# development build dev-7.
FAST_STAGES_RECORD ?= runs/stages/dev-7_tsa_fast.sha256

.PHONY: fast-stage-hashes
fast-stage-hashes:
	bash flow/stage_hashes.sh $(FAST) $(STAGES) 6_1_eco
	python3 tests/compare_stages.py $(STAGES_EXACT) $(FAST_STAGES_RECORD) $(FAST)/stages.sha256

# The metal fix: its synthesized netlist and the fixed database.
M1_STAGES := 1_synth 6_2_metal

.PHONY: m1-stage-hashes
m1-stage-hashes:
	bash flow/stage_hashes.sh $(M1) $(M1_STAGES)
	python3 tests/compare_stages.py $(STAGES_EXACT) $(STAGES_RECORD)_tsa_final_m1.sha256 $(M1)/stages.sha256

.PHONY: final-picture
final-picture: $(FINAL)/6_1_eco.gds
	$(call final_stage,6_picture,klayout -zz -r flow/picture.py -rd manifest=$(FINAL)/6_1_eco.stream.json -rd image=runs/layout_final.png)

# Both modes' constraints on the final revision's placement, the floorplan
# check with the spare cells, then the early sign-off run. A copy with one
# spare cluster deleted must fail the floorplan check. The other must-fail
# cases of these checks run on the base.
.PHONY: final-ci-flow check-final-floorplan
final-ci-flow: $(FINAL)/5_place.odb check-final-floorplan
	$(call final_stage,check_func,$(FINAL_RUN) MODE=func $(OPENROAD) flow/check.tcl)
	$(call final_stage,check_shift,$(FINAL_RUN) MODE=shift $(OPENROAD) flow/check.tcl)
	$(SIGNOFF) run signoff/tsa_final.toml --early $(FINAL)/5_place.odb --out build/signoff/tsa_final.early

FINAL_FLOORPLAN_DB ?= $(FINAL)/5_0_spares.odb
FINAL_FLOORPLAN    := $(FINAL_RUN) FLOORPLAN_DB=$(FINAL_FLOORPLAN_DB)

check-final-floorplan: $(FINAL_FLOORPLAN_DB)
	$(FINAL_FLOORPLAN) $(OPENROAD) tests/check_floorplan.tcl
	@echo "== check_floorplan spare cluster missing (must fail)"
	@if env FLOORPLAN_CASE=tests/cases/floorplan_spare_cluster_missing.tcl $(FINAL_FLOORPLAN) \
	        $(OPENROAD) tests/check_floorplan.tcl > $(FINAL_LOGS)/check_floorplan_spares.log 2>&1; then \
	    echo "tests/check_floorplan.tcl passed a missing spare cluster"; exit 1; \
	fi
	@grep "^FAIL  spare_clusters" $(FINAL_LOGS)/check_floorplan_spares.log || { tail $(FINAL_LOGS)/check_floorplan_spares.log; exit 1; }
	@grep "^FAIL  spare_reach" $(FINAL_LOGS)/check_floorplan_spares.log || { tail $(FINAL_LOGS)/check_floorplan_spares.log; exit 1; }

# Spare flops stand on no chain with their scan enable tied low. A copy of
# the final revision's database with one spare flop's enable on scan_en must
# fail the trace.
.PHONY: check-scan-spares
SPARE_SCAN_DB ?= $(FINAL)/5_1_stitch.odb

check-scan-spares: $(SPARE_SCAN_DB)
	@mkdir -p $(CHECKS)
	@echo "== check_scan spare flop with a free scan enable (must fail)"
	@if CHECK_LEVEL=final bash tests/check_scan.sh $(SPARE_SCAN_DB) tests/cases/scan_spare_enable_free.tcl \
	        > $(CHECKS)/check_scan_spare.log 2>&1; then \
	    echo "tests/check_scan.sh passed a spare flop that shifts"; exit 1; \
	fi
	@grep "^FAIL  trace: 1 spare flops on no chain have no tied scan enable" $(CHECKS)/check_scan_spare.log \
	    || { tail $(CHECKS)/check_scan_spare.log; exit 1; }

# The final revision's supply wiring and supply pins must equal the base's,
# and a copy with one SRAM strap moved must fail.
GRID_BASE  ?= $(BUILD)/6_final.odb
GRID_FINAL ?= $(FINAL)/6_1_eco.odb

.PHONY: check-grid
check-grid:
	@mkdir -p $(CHECKS)
	env GRID_BASE=$(GRID_BASE) GRID_FINAL=$(GRID_FINAL) $(OPENROAD) tests/check_grid.tcl
	@echo "== check_grid moved SRAM strap (must fail)"
	@if env GRID_BASE=$(GRID_BASE) GRID_FINAL=$(GRID_FINAL) GRID_CASE=tests/cases/grid_moved_strap.tcl \
	        $(OPENROAD) tests/check_grid.tcl > $(CHECKS)/check_grid_case.log 2>&1; then \
	    echo "tests/check_grid.tcl passed a moved strap"; exit 1; \
	fi
	@grep "^FAIL  .*Metal5" $(CHECKS)/check_grid_case.log || { tail $(CHECKS)/check_grid_case.log; exit 1; }

# The sample FIFO across either reset: no stale entry reaches the core, with
# each of its registers free to see a reset before or after the edge it falls
# just ahead of. A FIFO whose write enable a reset clears asynchronously must
# fail. No level's patch changes the FIFO.
.PHONY: check-sample-fifo-reset
check-sample-fifo-reset: eco fast-eco m1-eco lp-eco
	@for source in $(FINAL_SRC) $(FAST_SRC) $(M1_SRC) $(LP_SRC); do \
	    cmp rtl/tsa_sample_fifo.sv $$source/rtl/tsa_sample_fifo.sv || exit 1; \
	done
	bash tests/check_sample_fifo_reset.sh $(FORMAL)/sample_fifo

# The product_valid mutant of tsa_peak (the one the sign-off mutant check
# leaves alive) must match the base at every port under the bin stream rules,
# and tsa_fft must meet those rules. A miter with the power_first mutant must
# give a counterexample at the ports.
FORMAL := build/checks/formal

.PHONY: check-mutant98
check-mutant98:
	@mkdir -p $(FORMAL)/mutants
	sed -e "s/product_valid <= bin_valid && !flush;/product_valid <= 1'b1;/" \
	    -e "s/^module tsa_peak$$/module tsa_peak_mutant/" rtl/tsa_peak.sv > $(FORMAL)/mutants/product_valid.sv
	sed -e "s/(power_first || bin_power > max_power)/(1'b0 || bin_power > max_power)/" \
	    -e "s/^module tsa_peak$$/module tsa_peak_mutant/" rtl/tsa_peak.sv > $(FORMAL)/mutants/power_first.sv
	@for mutant in product_valid power_first; do \
	    test $$(diff rtl/tsa_peak.sv $(FORMAL)/mutants/$$mutant.sv | grep -c '^>') -eq 2 \
	        || { echo "mutant $$mutant was not applied"; exit 1; }; \
	done
	TSA_MUTANTS=$(FORMAL)/mutants sby -f -d $(FORMAL)/fft tests/formal/tsa_peak_mutant.sby fft
	TSA_MUTANTS=$(FORMAL)/mutants sby -f -d $(FORMAL)/peak tests/formal/tsa_peak_mutant.sby peak
	@echo "== power_first mutant (must fail)"
	@if TSA_MUTANTS=$(FORMAL)/mutants sby -f -d $(FORMAL)/peak_first tests/formal/tsa_peak_mutant.sby peak_first \
	        > $(FORMAL)/peak_first.log 2>&1; then \
	    echo "the miter passed a visible mutant"; exit 1; \
	fi
	@grep "failed assertion tsa_peak_miter.outputs_held" $(FORMAL)/peak_first.log || { tail $(FORMAL)/peak_first.log; exit 1; }
	@echo "== product_valid mutant without the bin stream rules (must fail)"
	@if TSA_MUTANTS=$(FORMAL)/mutants sby -f -d $(FORMAL)/peak_open tests/formal/tsa_peak_mutant.sby peak_open \
	        > $(FORMAL)/peak_open.log 2>&1; then \
	    echo "the product_valid mutant stayed invisible without the bin stream rules"; exit 1; \
	fi
	@grep "failed assertion tsa_peak_miter.outputs_held" $(FORMAL)/peak_open.log || { tail $(FORMAL)/peak_open.log; exit 1; }

# The product_valid and rank_above mutants of the final tsa_peak (the two
# that the sign-off mutant check leaves alive) must match it at every port
# under the bin stream rules. The patch leaves tsa_fft as it is, so the
# proof of those rules in check-mutant98 holds for the final revision. The
# rank_above mutant is cut to entry 0, as in the mutated netlist. A miter
# with a mutant that ranks a new bin above an entry of equal power must give
# a counterexample at the ports.
FINAL_MUTANTS := $(FORMAL)/final_mutants
FINAL_PEAK    := $(FINAL_SRC)/rtl/tsa_peak.sv
FINAL_FORMAL  := TSA_FINAL_RTL=$(FINAL_SRC)/rtl TSA_MUTANTS=$(FINAL_MUTANTS)

.PHONY: check-final-mutants
check-final-mutants: eco
	@for file in rtl/tsa_pkg.sv rtl/tsa_clock_gate.sv $(filter rtl/tsa_fft%,$(RTL)); do \
	    cmp -s $$file $(FINAL_SRC)/$$file || { echo "eco/tsa_final.patch changes $$file"; exit 1; }; \
	done
	@rm -rf $(FINAL_MUTANTS) && mkdir -p $(FINAL_MUTANTS)
	sed -e "s/product_valid <= bin_valid && !flush;/product_valid <= 1'b1;/" \
	    $(FINAL_PEAK) > $(FINAL_MUTANTS)/product_valid.step
	sed -e "s/assign rank_above\[i\] = !rank_valid\[i\] ||/assign rank_above[i] = (i != 0 \&\& !rank_valid[i]) ||/" \
	    $(FINAL_PEAK) > $(FINAL_MUTANTS)/rank_above.step
	sed -e "s/(bin_power > rank_power\[i\])/(bin_power >= rank_power[i])/" \
	    $(FINAL_PEAK) > $(FINAL_MUTANTS)/rank_tie.step
	@for mutant in product_valid rank_above rank_tie; do \
	    sed -e "s/^module tsa_peak$$/module tsa_peak_mutant/" $(FINAL_MUTANTS)/$$mutant.step > $(FINAL_MUTANTS)/$$mutant.sv; \
	    test $$(diff $(FINAL_PEAK) $(FINAL_MUTANTS)/$$mutant.step | grep -c '^[<>]') -eq 2 \
	        || { echo "mutant $$mutant did not change exactly one line"; exit 1; }; \
	    test $$(diff $(FINAL_MUTANTS)/$$mutant.step $(FINAL_MUTANTS)/$$mutant.sv | grep -c '^[<>]') -eq 2 \
	        || { echo "mutant $$mutant was not renamed"; exit 1; }; \
	done
	$(FINAL_FORMAL) sby -f -d $(FORMAL)/final_product_valid tests/formal/tsa_peak_final.sby product_valid
	$(FINAL_FORMAL) sby -f -d $(FORMAL)/final_rank_above tests/formal/tsa_peak_final.sby rank_above
	@echo "== final rank_tie mutant (must fail)"
	@if $(FINAL_FORMAL) sby -f -d $(FORMAL)/final_rank_tie tests/formal/tsa_peak_final.sby rank_tie \
	        > $(FORMAL)/final_rank_tie.log 2>&1; then \
	    echo "the final miter passed a visible mutant"; exit 1; \
	fi
	@grep "failed assertion tsa_peak_final_miter.outputs_held" $(FORMAL)/final_rank_tie.log \
	    || { tail $(FORMAL)/final_rank_tie.log; exit 1; }

# Final survivor 28 can change an output only when the formatter holds a
# fine record in a cycle with a second-peak record. Every run of the final
# bench, built with the sign-off command's Verilator flags, carries a monitor
# bound into the formatter that counts such cycles and must count none. A
# formatter whose held fine record also waits for a free FIFO head must
# fail, because under backpressure the record is still held when the next
# hop's records arrive.
FINE_SECOND      := build/checks/fine_second
FINE_SECOND_CASE := $(FINE_SECOND)/case/tsa_formatter.sv
FINAL_FORMATTER  := $(FINAL_SRC)/rtl/tsa_formatter.sv

.PHONY: check-fine-second
check-fine-second: eco
	python3 tests/check_fine_second.py --design $(FINAL_JSON)
	@mkdir -p $(dir $(FINE_SECOND_CASE))
	sed -f tests/cases/fine_second_head_wait.sed $(FINAL_FORMATTER) > $(FINE_SECOND_CASE)
	@test $$(diff $(FINAL_FORMATTER) $(FINE_SECOND_CASE) | grep -c '^[<>]') -eq 2 \
	    || { echo "tests/cases/fine_second_head_wait.sed did not change exactly one line"; exit 1; }
	@echo "== fine record waiting for a free FIFO head (must fail)"
	@if python3 tests/check_fine_second.py --design $(FINAL_JSON) --label head_wait --swap $(FINE_SECOND_CASE) \
	        > $(FINE_SECOND)/head_wait.log 2>&1; then \
	    echo "tests/check_fine_second.py passed a fine record held with a second-peak record"; exit 1; \
	fi
	@grep "MONITOR fine_second meet: fine record held with a second-peak record" $(FINE_SECOND)/head_wait.log \
	    || { tail $(FINE_SECOND)/head_wait.log; exit 1; }

# The same survivor proved: a held fine record never meets a second-peak
# record, and the survivor's formatter matches the final one at every port.
# The formatter's proof assumes the times of the records after their hop's
# peak record, which the peak search and the fine stage with the window
# store prove on their own (tests/formal/tsa_fine_second.sby). Four cases
# must fail. The metal fix shares every unit but the formatter, so only its
# formatter's tasks run, on its survivor 28 at line 93.
FINE_PROOF := $(FORMAL)/fine_second_proof

.PHONY: check-fine-second-proof
check-fine-second-proof: eco m1-eco
	bash tests/check_fine_second_proof.sh $(FINAL_SRC)/rtl $(FINE_PROOF)/final 91
	bash tests/check_fine_second_proof.sh $(M1_SRC)/rtl $(FINE_PROOF)/m1 93 $(FINAL_SRC)/rtl

# The metal fix's DROP_COUNT rules on its patched formatter: no drop in the
# cycle of a taken read, the clear by a taken read of 0x03, the count and
# its hold at 0xFFFF, and the reset. Each property has a must-fail fault,
# one line of the formatter changed by tests/cases/m1_*.sed. No bench run
# can reach 0xFFFF, so the proof starts from any count.
M1_FORMAL_RTL ?= build/tsa_final_m1/src/rtl

.PHONY: m1-formal
m1-formal: m1-eco
	bash tests/check_drop_count.sh $(M1_FORMAL_RTL) $(FORMAL)/m1

# ============================================================================
# Speed grade
# ============================================================================

# The 150 MHz speed grade is the base RTL with eco/tsa_fast.patch, applied
# to a copy. Every stage runs at level tsa_fast, whose settings
# (flow/levels/tsa_fast.tcl) give synthesis the grade's clock target and
# the back end the grade's constraints. Scan replacement, floorplan and grid
# see the base's values, so the outline, pins and grid are the base's.
FAST          ?= build/tsa_fast
FAST_SRC      := $(FAST)/src
FAST_JSON     := $(FAST)/design.json
FAST_LOGS     := $(FAST)/logs
FAST_PATCH    ?= eco/tsa_fast.patch
FAST_SDC      := constraints/tsa_fast_func.sdc constraints/tsa_fast_func_scan.sdc constraints/tsa_fast_shift.sdc
FAST_LEVEL    := flow/levels/tsa_fast.tcl
FAST_SETTINGS := $(FAST_LEVEL) $(FAST_SDC)
FAST_RUN      := env LEVEL=tsa_fast RUN_DIR=$(FAST) DESIGN_JSON=$(FAST_JSON)

.PHONY: fast-eco fast-synth fast-place fast-ci-flow fast-formal

fast-eco:   $(FAST_JSON)
fast-synth: $(FAST)/1_synth.v
fast-place: $(FAST)/5_place.odb

$(FAST)/%.digest: $$(INPUTS_fast_$$*) FORCE
	@mkdir -p $(FAST_LOGS)
	@$(call write_digest,$(INPUTS_fast_$*))

define fast_stage
	@echo "== fast $(1)"
	@$(2) > $(FAST_LOGS)/$(1).log 2>&1 || { tail -30 $(FAST_LOGS)/$(1).log; exit 1; }
endef

# The patch may change the RTL only, since the bench and its vectors are the
# base's, and it must apply exactly. A patch that names another file, or an
# offset or fuzz, stops the build.
INPUTS_fast_eco := $(RTL) tb/tsa_tb.sv design.json $(FAST_PATCH) eco/design_fast.py

$(FAST_JSON): $(FAST)/eco.digest
	@echo "== fast eco patch"
	@if grep '^+++ ' $(FAST_PATCH) | grep -vE '^\+\+\+ b/rtl/[A-Za-z0-9_]+\.sv'; then \
	    echo "$(FAST_PATCH) changes a file outside rtl/"; exit 1; \
	fi
	@rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	@cp -r rtl tb $(FAST_SRC)/
	@patch -d $(FAST_SRC) -p1 -F0 --no-backup-if-mismatch < $(FAST_PATCH) \
	    > $(FAST_LOGS)/patch.log 2>&1 || { cat $(FAST_LOGS)/patch.log; exit 1; }
	@if grep -qiE "offset|fuzz" $(FAST_LOGS)/patch.log; then \
	    cat $(FAST_LOGS)/patch.log; echo "$(FAST_PATCH) does not apply exactly"; exit 1; \
	fi
	@cmp -s tb/tsa_tb.sv $(FAST_SRC)/tb/tsa_tb.sv || { echo "$(FAST_PATCH) changed the bench"; exit 1; }
	@python3 eco/design_fast.py $(FAST_SRC) > $@.new && mv $@.new $@

FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL))
$(FAST_RTL): $(FAST_JSON)

INPUTS_fast_synth     := $(FAST_RTL) flow/config.tcl flow/synth.tcl $(FAST_LEVEL)
INPUTS_fast_scan      := $(FAST)/1_synth.v flow/config.tcl flow/scan.tcl $(FAST_LEVEL)
INPUTS_fast_floorplan := $(FAST)/2_scan.odb flow/config.tcl flow/floorplan.tcl $(FAST_LEVEL)
INPUTS_fast_grid      := $(FAST)/3_floorplan.odb flow/config.tcl flow/grid.tcl $(FAST_LEVEL)
INPUTS_fast_place     := $(FAST)/4_grid.odb flow/config.tcl flow/place.tcl flow/mirroring.tcl flow/chains.tcl $(FAST_SETTINGS)

$(FAST)/1_synth.v: $(FAST)/synth.digest
	$(call fast_stage,1_synth,$(FAST_RUN) $(YOSYS) -c flow/synth.tcl)

$(FAST)/2_scan.odb: $(FAST)/scan.digest
	$(call fast_stage,2_scan,$(FAST_RUN) $(OPENROAD) flow/scan.tcl)

$(FAST)/3_floorplan.odb: $(FAST)/floorplan.digest
	$(call fast_stage,3_floorplan,$(FAST_RUN) $(OPENROAD) flow/floorplan.tcl)

$(FAST)/4_grid.odb: $(FAST)/grid.digest
	$(call fast_stage,4_grid,$(FAST_RUN) $(OPENROAD) flow/grid.tcl)

$(FAST)/5_place.odb: $(FAST)/place.digest
	$(call fast_stage,5_place,$(FAST_RUN) $(OPENROAD) flow/place.tcl)
	@cat $(FAST)/reports/place.rpt

# Both modes' constraints and the floorplan check on the grade's placement,
# the placed timing at 6.666 ns, then the early sign-off run.
fast-ci-flow: $(FAST)/5_place.odb
	$(call fast_stage,check_func,$(FAST_RUN) MODE=func $(OPENROAD) flow/check.tcl)
	$(call fast_stage,check_shift,$(FAST_RUN) MODE=shift $(OPENROAD) flow/check.tcl)
	$(FAST_RUN) $(OPENROAD) tests/check_floorplan.tcl
	$(call fast_stage,read_timing,env FAST_CASE=placed FAST_DB=$(FAST)/5_place.odb FAST_DIR=$(FAST)/placed \
	    $(OPENROAD) fast/read_timing.tcl)
	python3 fast/group_endpoints.py $(FAST)/placed/failing.tsv
	$(SIGNOFF) run signoff/tsa_fast.toml --early $(FAST)/5_place.odb --out build/signoff/tsa_fast.early

# The formatter's proofs on the patched copy: its own checks, record order
# and the admission rule, each with a must-fail fault. The admit_room fault
# is the sign-off mutant check's survivor 90 of the speed grade.
#
# Survivor 101 is the product_valid mutant of tsa_peak, which
# check-mutant98 proves invisible at the peak search's ports under the bin
# stream rules, and proves tsa_fft to keep. The patch must leave tsa_peak,
# the FFT and the instances that join them as they are, and the mutated
# line must be the one that proof mutates, so that the proof covers the
# speed grade's files.
FAST_KEPT := rtl/tsa_pkg.sv rtl/tsa_clock_gate.sv rtl/tsa_sram_256x32.sv \
             $(filter rtl/tsa_fft% rtl/tsa_peak%,$(RTL))

fast-formal: fast-eco check-mutant98
	bash tests/check_formatter_skid.sh $(FAST_SRC)/rtl $(FORMAL)/fast
	@for file in $(FAST_KEPT); do \
	    cmp -s $$file $(FAST_SRC)/$$file || { echo "$(FAST_PATCH) changes $$file"; exit 1; }; \
	done
	@for unit in tsa_fft tsa_peak; do \
	    sed -n "/^  $$unit u_/,/);/p" rtl/tsa.sv > $(FORMAL)/fast/$$unit.base; \
	    sed -n "/^  $$unit u_/,/);/p" $(FAST_SRC)/rtl/tsa.sv > $(FORMAL)/fast/$$unit.fast; \
	    test -s $(FORMAL)/fast/$$unit.base || { echo "no instance of $$unit in rtl/tsa.sv"; exit 1; }; \
	    cmp -s $(FORMAL)/fast/$$unit.base $(FORMAL)/fast/$$unit.fast \
	        || { echo "$(FAST_PATCH) changes the instance of $$unit"; exit 1; }; \
	done
	@test "$$(sed -n 268p $(FAST_SRC)/rtl/tsa_peak.sv)" = "      product_valid <= bin_valid && !flush;" \
	    || { echo "tsa_peak.sv line 268 is not the product_valid line of survivor 101"; exit 1; }

# Back end as the final revision's, with the grade's settings and
# constraints.
.PHONY: fast-stitch fast-cts fast-route fast-finish fast-repair fast-gds fast-picture

fast-stitch: $(FAST)/5_1_stitch.odb
fast-cts:    $(FAST)/5_3_hold.odb
fast-route:  $(FAST)/5_4_route.odb
fast-finish: $(FAST)/6_final.odb
fast-repair: $(FAST)/6_1_eco.odb
fast-gds:    $(FAST)/6_1_eco.gds

FAST_REPAIR := eco/flow/repair.tcl eco/flow/extract.tcl flow/extraction.tcl

INPUTS_fast_stitch := $(FAST)/5_place.odb $(BACKEND) flow/stitch.tcl flow/mirroring.tcl $(FAST_SETTINGS)
INPUTS_fast_cts    := $(FAST)/5_1_stitch.odb $(BACKEND) flow/cts.tcl flow/mirroring.tcl flow/chains.tcl $(FAST_SETTINGS)
INPUTS_fast_hold   := $(FAST)/5_2_cts.odb $(BACKEND) flow/hold.tcl flow/mirroring.tcl $(FAST_SETTINGS)
INPUTS_fast_route  := $(FAST)/5_3_hold.odb $(BACKEND) flow/route.tcl flow/mirroring.tcl $(FAST_SETTINGS)
INPUTS_fast_finish := $(FAST)/5_4_route.odb $(BACKEND) flow/finish.tcl $(FAST_SETTINGS)
INPUTS_fast_repair := $(FAST)/6_final.odb $(BACKEND) $(FAST_REPAIR) $(FAST_SETTINGS)
INPUTS_fast_gds    := $(FAST)/6_1_eco.odb flow/gds.py

$(FAST)/5_1_stitch.odb: $(FAST)/stitch.digest
	$(call fast_stage,5_1_stitch,$(FAST_RUN) $(OPENROAD) flow/stitch.tcl)

$(FAST)/5_2_cts.odb: $(FAST)/cts.digest
	$(call fast_stage,5_2_cts,$(FAST_RUN) $(OPENROAD) flow/cts.tcl)
	@cat $(FAST)/reports/cts.rpt

$(FAST)/5_3_hold.odb: $(FAST)/hold.digest
	$(call fast_stage,5_3_hold,$(FAST_RUN) $(OPENROAD) flow/hold.tcl)
	@cat $(FAST)/reports/hold.rpt

$(FAST)/5_4_route.odb: $(FAST)/route.digest
	$(call fast_stage,5_4_route,$(FAST_RUN) $(OPENROAD) flow/route.tcl)
	@cat $(FAST)/reports/route.rpt

$(FAST)/6_final.odb: $(FAST)/finish.digest
	$(call fast_stage,6_finish,$(FAST_RUN) $(OPENROAD) flow/finish.tcl)
	@cat $(FAST)/reports/final.rpt

$(FAST)/6_1_eco.odb: $(FAST)/repair.digest
	$(call fast_stage,6_1_repair,$(FAST_RUN) $(OPENROAD) eco/flow/repair.tcl)
	@cat $(FAST)/reports/eco.rpt

$(FAST)/6_1_eco.gds: $(FAST)/gds.digest
	$(call fast_stage,6_gds,klayout -zz -r flow/gds.py -rd manifest=$(FAST)/6_1_eco.stream.json)

fast-picture: $(FAST)/6_1_eco.gds
	$(call fast_stage,6_picture,klayout -zz -r flow/picture.py -rd manifest=$(FAST)/6_1_eco.stream.json -rd image=runs/layout_fast.png)

# ============================================================================
# Low-power grade
# ============================================================================

# The low-power grade is the base RTL with eco/tsa_lp.patch, applied to a
# copy. Every stage runs the base script at level tsa_lp, whose constraints
# and settings are the base's.
LP       ?= build/tsa_lp
LP_SRC   := $(LP)/src
LP_JSON  := $(LP)/design.json
LP_LOGS  := $(LP)/logs
LP_PATCH ?= eco/tsa_lp.patch
LP_RUN   := env LEVEL=tsa_lp RUN_DIR=$(LP) DESIGN_JSON=$(LP_JSON)
LP_LEVEL := flow/levels/tsa_lp.tcl

.PHONY: lp-eco lp-synth lp-place lp-stitch lp-cts lp-route lp-finish lp-repair lp-gds lp-picture lp-ci-flow

lp-eco:    $(LP_JSON)
lp-synth:  $(LP)/1_synth.v
lp-place:  $(LP)/5_place.odb
lp-stitch: $(LP)/5_1_stitch.odb
lp-cts:    $(LP)/5_3_hold.odb
lp-route:  $(LP)/5_4_route.odb
lp-finish: $(LP)/6_final.odb
lp-repair: $(LP)/6_1_eco.odb
lp-gds:    $(LP)/6_1_eco.gds

$(LP)/%.digest: $$(INPUTS_lp_$$*) FORCE
	@mkdir -p $(LP_LOGS)
	@$(call write_digest,$(INPUTS_lp_$*))

define lp_stage
	@echo "== lp $(1)"
	@$(2) > $(LP_LOGS)/$(1).log 2>&1 || { tail -30 $(LP_LOGS)/$(1).log; exit 1; }
endef

# As for the speed grade, the patch may change the RTL only and must apply
# exactly.
INPUTS_lp_eco := $(RTL) tb/tsa_tb.sv design.json $(LP_PATCH) eco/design_lp.py

$(LP_JSON): $(LP)/eco.digest
	@echo "== lp eco patch"
	@if grep '^+++ ' $(LP_PATCH) | grep -vE '^\+\+\+ b/rtl/[A-Za-z0-9_]+\.sv'; then \
	    echo "$(LP_PATCH) changes a file outside rtl/"; exit 1; \
	fi
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r rtl tb $(LP_SRC)/
	@patch -d $(LP_SRC) -p1 -F0 --no-backup-if-mismatch < $(LP_PATCH) \
	    > $(LP_LOGS)/patch.log 2>&1 || { cat $(LP_LOGS)/patch.log; exit 1; }
	@if grep -qiE "offset|fuzz" $(LP_LOGS)/patch.log; then \
	    cat $(LP_LOGS)/patch.log; echo "$(LP_PATCH) does not apply exactly"; exit 1; \
	fi
	@cmp -s tb/tsa_tb.sv $(LP_SRC)/tb/tsa_tb.sv || { echo "$(LP_PATCH) changed the bench"; exit 1; }
	@python3 eco/design_lp.py $(LP_SRC) > $@.new && mv $@.new $@

LP_RTL := $(addprefix $(LP_SRC)/,$(RTL))
$(LP_RTL): $(LP_JSON)

INPUTS_lp_synth     := $(LP_RTL) flow/config.tcl flow/synth.tcl $(LP_LEVEL)
INPUTS_lp_scan      := $(LP)/1_synth.v flow/config.tcl flow/scan.tcl $(LP_LEVEL)
INPUTS_lp_floorplan := $(LP)/2_scan.odb flow/config.tcl flow/floorplan.tcl $(LP_LEVEL)
INPUTS_lp_grid      := $(LP)/3_floorplan.odb flow/config.tcl flow/grid.tcl $(LP_LEVEL)
INPUTS_lp_place     := $(LP)/4_grid.odb flow/config.tcl flow/place.tcl flow/mirroring.tcl flow/chains.tcl constraints/tsa_func.sdc $(LP_LEVEL)
INPUTS_lp_stitch    := $(LP)/5_place.odb $(BACKEND) flow/stitch.tcl flow/mirroring.tcl constraints/tsa_func.sdc $(LP_LEVEL)
INPUTS_lp_cts       := $(LP)/5_1_stitch.odb $(BACKEND) flow/cts.tcl flow/mirroring.tcl flow/chains.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(LP_LEVEL)
INPUTS_lp_hold      := $(LP)/5_2_cts.odb $(BACKEND) flow/hold.tcl flow/mirroring.tcl constraints/tsa_shift.sdc $(LP_LEVEL)
INPUTS_lp_route     := $(LP)/5_3_hold.odb $(BACKEND) flow/route.tcl flow/mirroring.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(LP_LEVEL)
INPUTS_lp_finish    := $(LP)/5_4_route.odb $(BACKEND) flow/finish.tcl constraints/tsa_func.sdc constraints/tsa_func_scan.sdc $(LP_LEVEL)
INPUTS_lp_repair    := $(LP)/6_final.odb $(BACKEND) eco/flow/repair.tcl eco/flow/extract.tcl flow/extraction.tcl $(LP_LEVEL)
INPUTS_lp_gds       := $(LP)/6_1_eco.odb flow/gds.py

$(LP)/1_synth.v: $(LP)/synth.digest
	$(call lp_stage,1_synth,$(LP_RUN) $(YOSYS) -c flow/synth.tcl)

$(LP)/2_scan.odb: $(LP)/scan.digest
	$(call lp_stage,2_scan,$(LP_RUN) $(OPENROAD) flow/scan.tcl)

$(LP)/3_floorplan.odb: $(LP)/floorplan.digest
	$(call lp_stage,3_floorplan,$(LP_RUN) $(OPENROAD) flow/floorplan.tcl)

$(LP)/4_grid.odb: $(LP)/grid.digest
	$(call lp_stage,4_grid,$(LP_RUN) $(OPENROAD) flow/grid.tcl)

$(LP)/5_place.odb: $(LP)/place.digest
	$(call lp_stage,5_place,$(LP_RUN) $(OPENROAD) flow/place.tcl)
	@cat $(LP)/reports/place.rpt

$(LP)/5_1_stitch.odb: $(LP)/stitch.digest
	$(call lp_stage,5_1_stitch,$(LP_RUN) $(OPENROAD) flow/stitch.tcl)

$(LP)/5_2_cts.odb: $(LP)/cts.digest
	$(call lp_stage,5_2_cts,$(LP_RUN) $(OPENROAD) flow/cts.tcl)
	@cat $(LP)/reports/cts.rpt

$(LP)/5_3_hold.odb: $(LP)/hold.digest
	$(call lp_stage,5_3_hold,$(LP_RUN) $(OPENROAD) flow/hold.tcl)
	@cat $(LP)/reports/hold.rpt

$(LP)/5_4_route.odb: $(LP)/route.digest
	$(call lp_stage,5_4_route,$(LP_RUN) $(OPENROAD) flow/route.tcl)
	@cat $(LP)/reports/route.rpt

$(LP)/6_final.odb: $(LP)/finish.digest
	$(call lp_stage,6_finish,$(LP_RUN) $(OPENROAD) flow/finish.tcl)
	@cat $(LP)/reports/final.rpt

# The final revision's repair stage on the sign-off extraction mends what
# remains after routing, with its own margins (flow/config_backend.tcl).
$(LP)/6_1_eco.odb: $(LP)/repair.digest
	$(call lp_stage,6_1_repair,$(LP_RUN) $(OPENROAD) eco/flow/repair.tcl)
	@cat $(LP)/reports/eco.rpt

$(LP)/6_1_eco.gds: $(LP)/gds.digest
	$(call lp_stage,6_gds,klayout -zz -r flow/gds.py -rd manifest=$(LP)/6_1_eco.stream.json)

lp-picture: $(LP)/6_1_eco.gds
	$(call lp_stage,6_picture,klayout -zz -r flow/picture.py -rd manifest=$(LP)/6_1_eco.stream.json -rd image=runs/layout_lp.png)

# Both modes' constraints and the floorplan check on the grade's placement,
# then the early sign-off run. The base's ci-flow holds the must-fail cases
# of the same scripts.
lp-ci-flow: $(LP)/5_place.odb
	$(call lp_stage,check_func,$(LP_RUN) MODE=func $(OPENROAD) flow/check.tcl)
	$(call lp_stage,check_shift,$(LP_RUN) MODE=shift $(OPENROAD) flow/check.tcl)
	$(LP_RUN) $(OPENROAD) tests/check_floorplan.tcl
	$(SIGNOFF) run signoff/tsa_lp.toml --early $(LP)/5_place.odb --out build/signoff/tsa_lp.early

# Each banked delay line against a shift register of its depth and width,
# and a line that reads the bank being written, which must fail.
#
# Survivor 98 of the mutant check is the product_valid mutant of tsa_peak,
# which check-mutant98 proves invisible at the peak search's ports under the
# bin stream rules. The patch leaves tsa_peak and its instance as they are,
# and the grade's transform is proved to keep those rules.
LP_KEPT := rtl/tsa_pkg.sv rtl/tsa_clock_gate.sv rtl/tsa_sram_256x32.sv $(filter rtl/tsa_peak%,$(RTL))

.PHONY: lp-formal
lp-formal: lp-eco check-mutant98
	bash tests/check_fft_delay.sh $(LP_SRC)/rtl $(FORMAL)/lp
	@for file in $(LP_KEPT); do \
	    cmp -s $$file $(LP_SRC)/$$file || { echo "$(LP_PATCH) changes $$file"; exit 1; }; \
	done
	@sed -n "/^  tsa_peak u_/,/);/p" rtl/tsa.sv > $(FORMAL)/lp/tsa_peak.base
	@sed -n "/^  tsa_peak u_/,/);/p" $(LP_SRC)/rtl/tsa.sv > $(FORMAL)/lp/tsa_peak.lp
	@test -s $(FORMAL)/lp/tsa_peak.base || { echo "no instance of tsa_peak in rtl/tsa.sv"; exit 1; }
	@cmp -s $(FORMAL)/lp/tsa_peak.base $(FORMAL)/lp/tsa_peak.lp || { echo "$(LP_PATCH) changes the instance of tsa_peak"; exit 1; }
	TSA_LP_RTL=$(LP_SRC)/rtl sby -f -d $(FORMAL)/lp/fft tests/formal/tsa_peak_mutant.sby fft_lp

# The grade against the record that LP_STAGES_RECORD names.
LP_STAGES_RECORD ?= runs/stages/dev-7_tsa_lp.sha256

.PHONY: lp-stage-hashes
lp-stage-hashes:
	bash flow/stage_hashes.sh $(LP) $(STAGES) 6_1_eco
	python3 tests/compare_stages.py $(STAGES_EXACT) $(LP_STAGES_RECORD) $(LP)/stages.sha256

# Workload power of a signed-off level by unit, from its sign-off run
POWER_LEVEL ?= tsa

.PHONY: power-units
power-units:
	env POWER_ODB=build/signoff/$(POWER_LEVEL)/layout/final.odb POWER_RUN=build/signoff/$(POWER_LEVEL) \
	    openroad -python -no_init -exit flow/power_units.py

# ============================================================================
# Metal fix
# ============================================================================

# Level tsa_final_m1 is the final revision's copy with eco/tsa_final_m1.patch
# on the RTL and, once it exists, eco/tsa_final_m1_bench.patch on the bench.
# Its settings are the final revision's, so its synthesized netlist is the
# reference that the fix on the spare cells is proved against.
M1         := build/tsa_final_m1
M1_SRC     := $(M1)/src
M1_JSON    := $(M1)/design.json
M1_LOGS    := $(M1)/logs
M1_PATCH   ?= eco/tsa_final_m1.patch
M1_BENCH   ?= $(wildcard eco/tsa_final_m1_bench.patch)
M1_EARLY   ?= build/signoff/tsa_final_m1.early
M1_RUN     := env LEVEL=tsa_final_m1 RUN_DIR=$(M1) DESIGN_JSON=$(M1_JSON)

.PHONY: m1-eco m1-synth m1-ci-flow

m1-eco:   $(M1_JSON)
m1-synth: $(M1)/1_synth.v

$(M1)/%.digest: $$(INPUTS_m1_$$*) FORCE
	@mkdir -p $(M1_LOGS)
	@$(call write_digest,$(INPUTS_m1_$*))

# A patch of the fix may name files in one folder only, must apply exactly
# and must leave the other folder as it found it. Arguments: the patch, the
# folder it changes and the folder it keeps.
define m1_patch
	@if grep '^+++ ' $(1) | grep -vE '^\+\+\+ b/$(2)/[A-Za-z0-9_]+\.sv'; then \
	    echo "$(1) changes a file outside $(2)/"; exit 1; \
	fi
	@(cd $(M1_SRC) && sha256sum $(3)/*) > $(M1_LOGS)/patch_$(2).kept
	@patch -d $(M1_SRC) -p1 -F0 --no-backup-if-mismatch < $(1) \
	    > $(M1_LOGS)/patch_$(2).log 2>&1 || { cat $(M1_LOGS)/patch_$(2).log; exit 1; }
	@if grep -qiE "offset|fuzz" $(M1_LOGS)/patch_$(2).log; then \
	    cat $(M1_LOGS)/patch_$(2).log; echo "$(1) does not apply exactly"; exit 1; \
	fi
	@(cd $(M1_SRC) && sha256sum $(3)/*) | cmp -s - $(M1_LOGS)/patch_$(2).kept \
	    || { echo "$(1) changed $(3)/"; exit 1; }
endef

# The vectors are inputs too, so the description moves to the fix's own
# vectors when they appear.
INPUTS_m1_eco := $(RTL) tb/tsa_tb.sv design.json eco/tsa_final.patch $(M1_PATCH) $(M1_BENCH) \
                 eco/design.py eco/design_m1.py $(wildcard tests/cases/final_m1/*/*)

$(M1_JSON): $(M1)/eco.digest
	@echo "== m1 eco patches"
	@rm -rf $(M1_SRC) && mkdir -p $(M1_SRC)
	@cp -r rtl tb $(M1_SRC)/
	@patch -d $(M1_SRC) -p1 -F0 --no-backup-if-mismatch < eco/tsa_final.patch \
	    > $(M1_LOGS)/patch_final.log 2>&1 || { cat $(M1_LOGS)/patch_final.log; exit 1; }
	@if grep -qiE "offset|fuzz" $(M1_LOGS)/patch_final.log; then \
	    cat $(M1_LOGS)/patch_final.log; echo "eco/tsa_final.patch does not apply exactly"; exit 1; \
	fi
	$(call m1_patch,$(M1_PATCH),rtl,tb)
	$(if $(M1_BENCH),$(call m1_patch,$(M1_BENCH),tb,rtl))
	@python3 eco/design_m1.py $(M1_SRC) > $@.new && mv $@.new $@

M1_RTL := $(addprefix $(M1_SRC)/,$(RTL))
$(M1_RTL): $(M1_JSON)

INPUTS_m1_synth := $(M1_RTL) flow/config.tcl flow/synth.tcl $(FINAL_LEVEL)

$(M1)/1_synth.v: $(M1)/synth.digest
	@echo "== m1 1_synth"
	@$(M1_RUN) $(YOSYS) -c flow/synth.tcl > $(M1_LOGS)/1_synth.log 2>&1 \
	    || { tail -30 $(M1_LOGS)/1_synth.log; exit 1; }

# The fix is made on the final revision's routed database, so CI holds the
# level's constraints to the synthesized netlist, which already has every
# port that they name.
m1-ci-flow: $(M1)/1_synth.v
	$(SIGNOFF) run signoff/tsa_final_m1.toml --early $(M1)/1_synth.v --out $(M1_EARLY)

# ============================================================================
# Hand-off views
# ============================================================================

# The hand-off views of a routed revision are GDS, LEF, netlist, SPEF, the
# mode SDCs and Liberty models at three corners in both modes. The typical
# session extracts once for all corners, and each model has a session of
# its own (flow/models.sh). A finished run is named by its folder and
# revision, for example:
#   make views VIEWS_RUN=FOLDER VIEWS_NAME=tsa_final
VIEWS_RUN  ?= $(BUILD)
VIEWS_NAME ?= $(TOP)
VIEWS_LOGS := $(VIEWS_RUN)/logs
VIEWS_STEM ?= 6_final
VIEWS_CONSTRAINTS ?= tsa
VIEWS_ENV  := RUN_DIR=$(VIEWS_RUN) VIEWS_NAME=$(VIEWS_NAME) VIEWS_STEM=$(VIEWS_STEM) \
              VIEWS_CONSTRAINTS=$(VIEWS_CONSTRAINTS)

define view_session
	@echo "== 7_views_$(1)"
	@env $(VIEWS_ENV) $(2) $(OPENROAD) -threads 4 flow/views.tcl \
	    > $(VIEWS_LOGS)/7_views_$(1).log 2>&1 || { tail -30 $(VIEWS_LOGS)/7_views_$(1).log; exit 1; }
endef

.PHONY: views check-views
views: $(VIEWS_RUN)/$(VIEWS_STEM).gds
	@mkdir -p $(VIEWS_LOGS)
	$(call view_session,typ,CORNER=typ)
	$(call view_session,slow,CORNER=slow)
	$(call view_session,shift,CORNER=slow MODE=shift)
	@echo "== 7_views_antenna"
	@env $(VIEWS_ENV) openroad -python -no_init -exit flow/lef_antenna.py \
	    > $(VIEWS_LOGS)/7_views_antenna.log 2>&1 || { tail -30 $(VIEWS_LOGS)/7_views_antenna.log; exit 1; }
	@echo "== 7_views_pg"
	@env $(VIEWS_ENV) $(OPENROAD) -threads 4 flow/netlist_pg.tcl \
	    > $(VIEWS_LOGS)/7_views_pg.log 2>&1 || { tail -30 $(VIEWS_LOGS)/7_views_pg.log; exit 1; }
	@echo "== 7_models"
	@env $(VIEWS_ENV) bash flow/models.sh
	@ls $(VIEWS_RUN)/views

# The views are read back against the database, and each bad case in
# tests/cases must fail on its own item. VIEWS_BASE_LEF names the base
# revision's LEF, whose pins the final revision's must equal.
MODELS_CASES   := models_hold_removed:arcs_func_slow.*s_axis_tvalid \
                  models_early_removed:early_late_func_slow.*m_axis_tvalid.has.no.early.arc \
                  models_supply_signal:supplies_func_slow.*lists.VDD.as.a.signal.pin
MODELS_NODERATE = $(VIEWS_RUN)/checks/models_without_derate

check-views:
	@mkdir -p $(VIEWS_LOGS)
	env $(VIEWS_ENV) python3 tests/check_views.py
	@echo "== check_views pin on the wrong edge (must fail)"
	@if env $(VIEWS_ENV) CHECK_LABEL=case_pin_moved \
	        VIEWS_CASE=tests/cases/views_pin_moved.py python3 tests/check_views.py \
	        > $(VIEWS_LOGS)/check_views_pin.log 2>&1; then \
	    echo "tests/check_views.py passed a pin on the wrong edge"; exit 1; \
	fi
	@grep "^FAIL  lef_pins .*m_axis_tvalid" $(VIEWS_LOGS)/check_views_pin.log || { tail $(VIEWS_LOGS)/check_views_pin.log; exit 1; }
	env $(VIEWS_ENV) python3 tests/check_views_physical.py
	@echo "== check_views_physical gate area removed (must fail)"
	@if env $(VIEWS_ENV) CHECK_LABEL=case_antenna_removed \
	        VIEWS_CASE=tests/cases/views_antenna_removed.py python3 tests/check_views_physical.py \
	        > $(VIEWS_LOGS)/check_views_antenna.log 2>&1; then \
	    echo "tests/check_views_physical.py passed a pin without its gate area"; exit 1; \
	fi
	@grep "^FAIL  lef_antenna_present .*s_axis_tvalid" $(VIEWS_LOGS)/check_views_antenna.log || { tail $(VIEWS_LOGS)/check_views_antenna.log; exit 1; }
	@echo "== check_views_physical partial areas wrong (must fail)"
	@if env $(VIEWS_ENV) CHECK_LABEL=case_partial_wrong \
	        VIEWS_CASE=tests/cases/views_partial_wrong.py python3 tests/check_views_physical.py \
	        > $(VIEWS_LOGS)/check_views_partial.log 2>&1; then \
	    echo "tests/check_views_physical.py passed a pin with wrong partial areas"; exit 1; \
	fi
	@grep "^FAIL  lef_partial_metal .*m_axis_tvalid ANTENNAPARTIALMETALAREA [0-9.]* on Metal3, database" \
	    $(VIEWS_LOGS)/check_views_partial.log || { tail $(VIEWS_LOGS)/check_views_partial.log; exit 1; }
	@grep "^FAIL  lef_partial_cut .*m_axis_tvalid without ANTENNAPARTIALCUTAREA on Via" \
	    $(VIEWS_LOGS)/check_views_partial.log || { tail $(VIEWS_LOGS)/check_views_partial.log; exit 1; }
	@echo "== check_views_physical VDD open (must fail)"
	@if env $(VIEWS_ENV) CHECK_LABEL=case_vdd_open \
	        VIEWS_CASE=tests/cases/views_vdd_open.py python3 tests/check_views_physical.py \
	        > $(VIEWS_LOGS)/check_views_vdd.log 2>&1; then \
	    echo "tests/check_views_physical.py passed a cell with VDD open"; exit 1; \
	fi
	@grep "^FAIL  pg_supplies .*/VDD open" $(VIEWS_LOGS)/check_views_vdd.log || { tail $(VIEWS_LOGS)/check_views_vdd.log; exit 1; }
	env $(VIEWS_ENV) python3 tests/check_models.py
	@for entry in $(MODELS_CASES); do \
	    case=$${entry%%:*}; pattern=$${entry#*:}; log=$(VIEWS_LOGS)/check_$$case.log; \
	    echo "== check_models $$case (must fail)"; \
	    if env $(VIEWS_ENV) CHECK_LABEL=$$case MODELS_ONLY=none MODELS_CASE=tests/cases/$$case.py \
	            python3 tests/check_models.py > $$log 2>&1; then \
	        echo "tests/check_models.py passed $$case"; exit 1; \
	    fi; \
	    grep -E "^FAIL  $$pattern" $$log || { tail $$log; exit 1; }; \
	done
	@echo "== check_models slow models without the derates (must fail)"
	@rm -rf $(MODELS_NODERATE) && mkdir -p $(MODELS_NODERATE)
	@env $(VIEWS_ENV) CORNER=slow MODE=func THREADS=1 MODEL_DIR=$(MODELS_NODERATE) \
	    MODEL_CASE=tests/cases/model_without_derate.tcl $(OPENROAD) flow/model.tcl \
	    > $(MODELS_NODERATE)/model.log 2>&1 || { tail $(MODELS_NODERATE)/model.log; exit 1; }
	@python3 flow/liberty.py $(MODELS_NODERATE)/$(VIEWS_NAME)_slow.model $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $(MODELS_NODERATE)/$(VIEWS_NAME)_slow.lib $(MODELS_NODERATE)/$(VIEWS_NAME)_slow_early.lib
	@if env $(VIEWS_ENV) CHECK_LABEL=case_without_derate MODELS_ONLY=func_slow MODELS_CASE=tests/cases/models_without_derate.py \
	        MODELS_CASE_DIR=$(MODELS_NODERATE) python3 tests/check_models.py > $(VIEWS_LOGS)/check_models_derate.log 2>&1; then \
	    echo "tests/check_models.py passed models without the derates"; exit 1; \
	fi
	@grep -E "^FAIL  wrapper_func_slow .*optimistic" $(VIEWS_LOGS)/check_models_derate.log \
	    || { tail $(VIEWS_LOGS)/check_models_derate.log; exit 1; }

# The final revision's views from its repaired database, and their pins
# against the base revision's LEF.
.PHONY: final-views check-views-boundary
final-views: $(FINAL)/6_1_eco.gds
	$(MAKE) views VIEWS_RUN=$(FINAL) VIEWS_NAME=tsa_final VIEWS_STEM=6_1_eco

check-views-boundary:
	$(MAKE) check-views VIEWS_RUN=$(FINAL) VIEWS_NAME=tsa_final VIEWS_STEM=6_1_eco \
	    VIEWS_BASE_LEF=$(BUILD)/views/tsa.lef

# The speed grade's views from its repaired database with its own
# constraints (the clock at 6.666 ns), and their pins against the base
# revision's LEF.
.PHONY: fast-views check-views-fast
fast-views: $(FAST)/6_1_eco.gds
	$(MAKE) views VIEWS_RUN=$(FAST) VIEWS_NAME=tsa_fast VIEWS_STEM=6_1_eco VIEWS_CONSTRAINTS=tsa_fast

check-views-fast:
	$(MAKE) check-views VIEWS_RUN=$(FAST) VIEWS_NAME=tsa_fast VIEWS_STEM=6_1_eco VIEWS_CONSTRAINTS=tsa_fast \
	    VIEWS_BASE_LEF=$(BUILD)/views/tsa.lef

# The low-power grade's views from its database, with the base's
# constraints, and their pins against the base's LEF.
.PHONY: lp-views check-views-lp
lp-views: $(LP)/6_1_eco.gds
	$(MAKE) views VIEWS_RUN=$(LP) VIEWS_NAME=tsa_lp VIEWS_STEM=6_1_eco

check-views-lp:
	$(MAKE) check-views VIEWS_RUN=$(LP) VIEWS_NAME=tsa_lp VIEWS_STEM=6_1_eco VIEWS_BASE_LEF=$(BUILD)/views/tsa.lef

# The metal fix's views from its database, and their pins against the base
# revision's LEF.
.PHONY: m1-views check-views-m1
m1-views: $(M1)/6_2_metal.gds
	$(MAKE) views VIEWS_RUN=$(M1) VIEWS_NAME=tsa_final_m1 VIEWS_STEM=6_2_metal

check-views-m1:
	$(MAKE) check-views VIEWS_RUN=$(M1) VIEWS_NAME=tsa_final_m1 VIEWS_STEM=6_2_metal \
	    VIEWS_BASE_LEF=$(BUILD)/views/tsa.lef

# The metal fix's mutant survivors lie in the peak search, which its patch
# leaves as the final revision's, so the final revision's proofs of them
# hold for it. A copy with one line changed must fail the comparison.
.PHONY: check-m1-mutants
check-m1-mutants: m1-eco eco
	cmp $(FINAL_SRC)/rtl/tsa_peak.sv $(M1_SRC)/rtl/tsa_peak.sv
	@mkdir -p $(M1)/checks
	@sed -e "s/product_valid <= bin_valid && !flush;/product_valid <= 1'b1;/" \
	    $(M1_SRC)/rtl/tsa_peak.sv > $(M1)/checks/tsa_peak_changed.sv
	@echo "== check_m1_mutants changed peak search (must fail)"
	@if cmp -s $(FINAL_SRC)/rtl/tsa_peak.sv $(M1)/checks/tsa_peak_changed.sv; then \
	    echo "the comparison passed a changed peak search"; exit 1; \
	fi
	$(MAKE) check-final-mutants

# ============================================================================
# Sign-off
# ============================================================================

# The five levels (base, final revision, speed grade, metal fix and
# low-power grade) are
# built from the RTL to the GDS, and the sign-off command and the project's
# checks run on each, ending with one line that says whether all passed. The command's
# verdicts are the sign-off, and the checks cover what it does not judge.
# RELEASE=1 applies the command's release bars, SIGNOFF_JOBS sets its
# parallel jobs for each level (4 by default) and SIGNOFF_LEVELS the levels
# that run side by side (2 by default, for memory). With make -j 2 two stages run
# side by side, eight threads each.
.PHONY: signoff
signoff: $(BUILD)/6_final.gds $(FINAL)/6_1_eco.gds $(FAST)/6_1_eco.gds $(M1)/6_2_metal.gds $(M1)/1_synth.v $(LP)/6_1_eco.gds
	bash tests/run_signoff.sh

# ============================================================================
# Metal fix layout
# ============================================================================

# The metal fix rewires spare cells of the final revision's repaired
# database in the metal and via layers (eco/flow/metal_fix.tcl). The fix
# reads no netlist, so the fix's synthesized netlist serves the checks only.
METAL_RUN := env LEVEL=tsa_final_m1 RUN_DIR=$(M1) FINAL_DIR=$(FINAL)

.PHONY: m1-metal m1-gds check-m1-layers

m1-metal: $(M1)/6_2_metal.odb
m1-gds:   $(M1)/6_2_metal.gds

INPUTS_m1_metal := $(FINAL)/6_1_eco.odb $(BACKEND) eco/flow/metal_fix.tcl eco/flow/metal_timing.tcl \
                   eco/flow/extract.tcl $(FINAL_LEVEL) $(FINAL_RC) \
                   constraints/tsa_func.sdc constraints/tsa_func_scan.sdc constraints/tsa_shift.sdc
INPUTS_m1_gds   := $(M1)/6_2_metal.odb flow/gds.py

define metal_digest
	@mkdir -p $(M1)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define metal_stage
	@echo "== m1 $(1)"
	@$(2) > $(M1)/logs/$(1).log 2>&1 || { tail -30 $(M1)/logs/$(1).log; exit 1; }
endef

$(M1)/metal.digest: $(INPUTS_m1_metal) FORCE
	$(call metal_digest,$(INPUTS_m1_metal))

$(M1)/gds.digest: $(INPUTS_m1_gds) FORCE
	$(call metal_digest,$(INPUTS_m1_gds))

$(M1)/6_2_metal.odb: $(M1)/metal.digest
	$(call metal_stage,6_2_metal,$(METAL_RUN) $(OPENROAD) eco/flow/metal_fix.tcl)
	@cat $(M1)/reports/metal_fix.rpt

$(M1)/6_2_metal.gds: $(M1)/gds.digest
	$(call metal_stage,6_2_gds,klayout -zz -r flow/gds.py -rd manifest=$(M1)/6_2_metal.stream.json)

# The fix's GDS may differ from the final revision's in Metal1 to Metal5 and
# Via1 to Via4 only. A copy of the final revision's GDS with one Activ box
# added must fail the comparison on Activ.
METAL_LAYERS  := Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4
LAYER_COMPARE := klayout -zz -r flow/gds_layers.py -rd layer_properties=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

check-m1-layers: $(M1)/6_2_metal.gds $(FINAL)/6_1_eco.gds
	@mkdir -p $(M1)/checks
	@$(LAYER_COMPARE) -rd first=$(FINAL)/6_1_eco.gds -rd second=$(M1)/6_2_metal.gds -rd allowed=$(METAL_LAYERS) \
	    > $(M1)/reports/gds_layers.rpt 2>&1 || { cat $(M1)/reports/gds_layers.rpt; exit 1; }
	@cat $(M1)/reports/gds_layers.rpt
	@echo "== check_m1_layers added Activ box (must fail)"
	klayout -zz -r tests/cases/gds_added_activ.py -rd input=$(FINAL)/6_1_eco.gds -rd output=$(M1)/checks/activ_added.gds
	@if $(LAYER_COMPARE) -rd first=$(FINAL)/6_1_eco.gds -rd second=$(M1)/checks/activ_added.gds \
	        -rd allowed=$(METAL_LAYERS) > $(M1)/logs/check_layers_activ.log 2>&1; then \
	    echo "flow/gds_layers.py passed an added Activ box"; exit 1; \
	fi
	@grep "^\[ERROR\] layers outside .* 1/0 Activ.drawing" $(M1)/logs/check_layers_activ.log \
	    || { tail $(M1)/logs/check_layers_activ.log; exit 1; }

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(BUILD)
