# Komarom-PCC flow

BUILD_DIR ?= build
DESIGN_JSON ?= design.json
export BUILD_DIR DESIGN_JSON
# Yosys's ABC can hang with a long TMPDIR
export TMPDIR := /tmp
export YOSYS_MAX_THREADS := 4

DESIGN := $(BUILD_DIR)/pcc
STAMPS := $(DESIGN)/stamps
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -exit

KIT := $(PDK_ROOT)/sky130A
KIT_FILES := $(wildcard $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(KIT)/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(KIT)/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
  $(KIT)/libs.ref/sky130_sram_macros/lib/sky130_sram_*_32x*_TT_1p8V_25C.lib \
  $(KIT)/libs.ref/sky130_sram_macros/lef/sky130_sram_*_32x*.lef \
  $(KIT)/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre)
RTL = $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(os.path.join(os.path.dirname(sys.argv[1]), f) for f in d["files"]))' $(DESIGN_JSON))
COMMON := flow/settings.tcl flow/load.tcl flow/reports.tcl scripts/utilization.tcl
CONSTRAINTS := constraints/pcc_common.tcl constraints/pcc_flow.sdc

.PHONY: setup synth floorplan scan global_place place image ci ci-flow check-flow check-floorplan \
  check-floorplan-damaged utilization

# Flow stages

setup:
	$(STAGE) setup $(BUILD_DIR)/tech/rc.tcl flow/tech.tcl flow/settings.tcl $(KIT_FILES) \
	  -- $(OPENROAD) flow/tech.tcl

synth: setup
	$(STAGE) synth $(DESIGN)/1_synth.v $(STAMPS)/setup flow/synth.tcl flow/settings.tcl \
	  $(DESIGN_JSON) $(RTL) -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan $(DESIGN)/2_floorplan.odb $(STAMPS)/synth flow/floorplan.tcl $(COMMON) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/floorplan.tcl

scan: floorplan
	$(STAGE) scan $(DESIGN)/3_scan.odb $(STAMPS)/floorplan flow/scan.tcl $(COMMON) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/scan.tcl

global_place: scan
	$(STAGE) global_place $(DESIGN)/4_1_global.odb $(STAMPS)/scan flow/global_place.tcl $(COMMON) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/global_place.tcl

place: global_place
	$(STAGE) place $(DESIGN)/4_place.odb $(STAMPS)/global_place flow/place.tcl $(COMMON) $(CONSTRAINTS) \
	  -- $(OPENROAD) flow/place.tcl

image: place
	ODB=$(DESIGN)/4_place.odb PNG=$(DESIGN)/reports/4_place/placement.png $(OPENROAD) flow/image.tcl

# Continuous integration

SIGNOFF := signoff run -j 4 signoff/pcc.toml

# Make stops on a failed verdict, which exits 1 (2 for an unreadable configuration).
# PARTIAL, the best verdict of a partial or early run, exits 0.
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci
	$(MAKE) ci-flow
	$(SIGNOFF) --early $(DESIGN)/4_1_global.odb --out $(BUILD_DIR)/signoff/early

# Checks on the globally placed design

ci-flow: check-flow check-floorplan check-floorplan-damaged

check-flow: global_place
	for sdc in constraints/pcc_flow.sdc constraints/pcc_func.sdc constraints/pcc_shift.sdc; do \
	  ODB=$(DESIGN)/4_1_global.odb SDC=$$sdc $(OPENROAD) scripts/check_flow.tcl || exit 1; \
	done

check-floorplan: global_place
	ODB=$(DESIGN)/4_1_global.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a floorplan with one tap bank turned the wrong way
check-floorplan-damaged: global_place
	ODB=$(DESIGN)/4_1_global.odb OUT=$(DESIGN)/ci/damaged.odb $(OPENROAD) scripts/damage_floorplan.tcl
	if ODB=$(DESIGN)/ci/damaged.odb $(OPENROAD) scripts/check_floorplan.tcl > $(DESIGN)/ci/damaged.log 2>&1; then \
	  echo "check-floorplan-damaged: the check passed a damaged floorplan"; exit 1; fi
	grep -q "^FAIL tap banks: .* is R0, expected MY" $(DESIGN)/ci/damaged.log || \
	  { tail -20 $(DESIGN)/ci/damaged.log; echo "check-floorplan-damaged: the check failed for another reason"; exit 1; }
	grep "^FAIL" $(DESIGN)/ci/damaged.log
	@echo "check-floorplan-damaged: the check rejects the damaged floorplan, as it must"

utilization:
	ODB=$(or $(ODB),$(DESIGN)/4_place.odb) $(OPENROAD) scripts/utilization.tcl
