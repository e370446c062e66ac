# Manaus-EC flow

include flow/config.mk

OUT := build/$(DESIGN)
WORK := build/flow
STAMP := flow/stamp.sh
OPENROAD := openroad -no_init -exit -threads $(THREADS)
PYTHON_EXE ?= python3

# RTL from design.json unless given on the command line
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

export FLOW_HOME THREADS TAPS_PER_PHASE CLOCK_PERIOD_PS RTL_FILES
export OUT_DIR := $(OUT)
export WORK_DIR := $(WORK)
export LIB_DIR := $(WORK)/lib
export FUNC_SDC := constraints/$(DESIGN)_func.sdc
export SHIFT_SDC := constraints/$(DESIGN)_shift.sdc

KIT_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS TT FF,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_*.lib*)))
SETUP := flow/kit.tcl flow/settings.tcl flow/setup.tcl

# Floorplan check of a design, settings, pin order and stage
check_floorplan = CHECK_DESIGN=$(1) CHECK_SETTINGS=$(2) CHECK_PINS=$(3) CHECK_STAGE=$(4) \
  $(OPENROAD) -log $(WORK)/check_floorplan_$(subst /,_,$(1)).log flow/check_floorplan.tcl

.PHONY: all synth floorplan global_place place ci ci-place function-check early-check check-floorplan test-check-floorplan clean FORCE
.DELETE_ON_ERROR:
all: place

# Kit Liberty, unpacked outside the repository
$(LIB_DIR)/.unpacked: $(KIT_LIBS)
	@mkdir -p $(LIB_DIR)
	@for lib in $(KIT_LIBS); do \
	  case $$lib in *.gz) gunzip -c $$lib > $(LIB_DIR)/$$(basename $$lib .gz) ;; *) cp $$lib $(LIB_DIR)/ ;; esac; \
	done
	@touch $@

# Synthesis
$(WORK)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "error: no RTL (design.json has no files; give RTL_FILES)"; exit 1; }
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/kit.tcl flow/clock_gate_map.v \
	  TAPS_PER_PHASE=$(TAPS_PER_PHASE) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

$(OUT)/synth.v: $(WORK)/synth.stamp $(LIB_DIR)/.unpacked
	@mkdir -p $(OUT)/reports $(OUT)/logs
	@echo "synth: yosys, TAPS_PER_PHASE=$(TAPS_PER_PHASE)"
	yosys -q -l $(OUT)/logs/synth.log -c flow/synth.tcl

$(WORK)/synth_odb.stamp: $(OUT)/synth.v FORCE
	@$(STAMP) $@ $(OUT)/synth.v flow/synth_odb.tcl $(SETUP)

$(OUT)/synth.odb: $(WORK)/synth_odb.stamp
	$(OPENROAD) -log $(OUT)/logs/synth_odb.log flow/synth_odb.tcl

synth: $(OUT)/synth.odb

# Floorplan: outline, pins, macros, taps, grid and scan flops
FLOORPLAN_TCL := flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/scan_swap.tcl

$(WORK)/floorplan.stamp: $(OUT)/synth.odb FORCE
	@$(STAMP) $@ $(OUT)/synth.odb $(FLOORPLAN_TCL) $(SETUP)

$(OUT)/floorplan.odb: $(WORK)/floorplan.stamp
	$(OPENROAD) -log $(OUT)/logs/floorplan.log flow/floorplan.tcl
	$(call check_floorplan,$(OUT)/floorplan.odb,flow/settings.tcl,constraints/pin_order.txt,floorplan)

floorplan: $(OUT)/floorplan.odb

# Global placement
$(WORK)/global_place.stamp: $(OUT)/floorplan.odb FORCE
	@$(STAMP) $@ $(OUT)/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(SETUP)

$(OUT)/global_place.odb: $(WORK)/global_place.stamp
	$(OPENROAD) -log $(OUT)/logs/global_place.log flow/global_place.tcl

global_place: $(OUT)/global_place.odb

# Repair and detailed placement
$(WORK)/place.stamp: $(OUT)/global_place.odb FORCE
	@$(STAMP) $@ $(OUT)/global_place.odb flow/place.tcl flow/reports.tcl flow/place_image.py $(FUNC_SDC) $(SETUP)

$(OUT)/place.odb: $(WORK)/place.stamp
	$(OPENROAD) -log $(OUT)/logs/place.log flow/place.tcl
	$(call check_floorplan,$(OUT)/place.odb,flow/settings.tcl,constraints/pin_order.txt,place)
	$(PYTHON_EXE) flow/place_image.py $(WORK)/place_boxes.txt $(OUT)/reports/place.png

place: $(OUT)/place.odb

# What CI runs: synthesis to global placement, then the constraint and layout checks
ci-place: $(OUT)/global_place.odb test-check-floorplan
	CHECK_DESIGN=$(OUT)/global_place.odb CHECK_MODE=func $(OPENROAD) -log $(OUT)/logs/ci_place_func.log flow/ci_checks.tcl
	CHECK_DESIGN=$(OUT)/global_place.odb CHECK_MODE=shift $(OPENROAD) -log $(OUT)/logs/ci_place_shift.log flow/ci_checks.tcl
	$(call check_floorplan,$(OUT)/global_place.odb,flow/settings.tcl,constraints/pin_order.txt,global_place)

# Sign-off of the RTL, the bench and its mutants, and of the placed constraints
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early-check: $(OUT)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/global_place.odb -j $(THREADS) --out build/signoff/early

# What CI runs, and the README's test command
ci: function-check ci-place early-check

# Floorplan check, and its own failure case
check-floorplan: $(OUT)/floorplan.odb
	$(call check_floorplan,$(OUT)/floorplan.odb,flow/settings.tcl,constraints/pin_order.txt,floorplan)

test-check-floorplan:
	@if $(call check_floorplan,tests/cases/floorplan_bad/floorplan.def,tests/cases/floorplan_bad/settings.tcl,tests/cases/floorplan_bad/pin_order.txt,floorplan); then \
	  echo "error: the floorplan check passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on the bad case, as it must"; fi

clean:
	rm -rf $(OUT) $(WORK)/*.stamp

FORCE:
