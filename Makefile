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
SETUP := flow/kit.tcl flow/settings.tcl flow/setup.tcl CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

# Floorplan check of a design, settings, pin order and stage
check_floorplan = CHECK_DESIGN=$(1) CHECK_SETTINGS=$(2) CHECK_PINS=$(3) CHECK_STAGE=$(4) \
  $(OPENROAD) -log $(WORK)/check_floorplan_$(subst /,_,$(1)).log flow/check_floorplan.tcl

.PHONY: function-check-fast design-fast early-check-spec early-check-fast classes all synth floorplan global_place place cts route clock_rehang clock_eco eco final gds views ci ci-place function-check early-check signoff check-floorplan test-check-floorplan test-ci-checks clean FORCE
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

# Clock trees, then repair at both corners
$(WORK)/cts.stamp: $(OUT)/place.odb FORCE
	@$(STAMP) $@ $(OUT)/place.odb flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl flow/macro_clock.tcl flow/scan_order.tcl \
	  flow/scan_trace.tcl flow/clock_reports.tcl flow/reports.tcl $(FUNC_SDC) $(SETUP)

$(OUT)/cts.odb: $(WORK)/cts.stamp
	$(OPENROAD) -log $(OUT)/logs/cts.log flow/cts.tcl

cts: $(OUT)/cts.odb

# Global route with repair, then detailed route
$(WORK)/global_route.stamp: $(OUT)/cts.odb FORCE
	@$(STAMP) $@ $(OUT)/cts.odb flow/global_route.tcl flow/clock_reports.tcl flow/reports.tcl $(FUNC_SDC) $(SETUP)

$(OUT)/global_route.odb: $(WORK)/global_route.stamp
	$(OPENROAD) -log $(OUT)/logs/global_route.log flow/global_route.tcl

global_route: $(OUT)/global_route.odb

$(WORK)/route.stamp: $(OUT)/global_route.odb FORCE
	@$(STAMP) $@ $(OUT)/global_route.odb flow/route.tcl $(SETUP)

$(OUT)/route.odb: $(WORK)/route.stamp
	$(OPENROAD) -log $(OUT)/logs/route.log flow/route.tcl

route: $(OUT)/route.odb

# Up to four attempts of an ECO script (flow/$(3).tcl, or flow/$(1).tcl) on the routed database; an attempt
# that finds pins without access lists their nets, and the next one routes those nets again too
eco_attempts = rm -f $(WORK)/$(1)_nets.txt; \
  for attempt in 1 2 3 4; do \
    echo "$(1): attempt $$attempt"; \
    listed=$$(cat $(WORK)/$(1)_nets.txt 2>/dev/null | wc -l); \
    $(2) ECO_NETS=$(WORK)/$(1)_nets.txt $(OPENROAD) -log $(OUT)/logs/$(1)_$$attempt.log flow/$(or $(3),$(1)).tcl && exit 0; \
    [ "$$(cat $(WORK)/$(1)_nets.txt 2>/dev/null | wc -l)" -gt "$$listed" ] || exit 1; \
  done; exit 1

# Clock trunk rehang on the extracted routed wires: tree cells with a long input wire move to a nearer trunk net
$(WORK)/clock_rehang.stamp: $(OUT)/route.odb FORCE
	@$(STAMP) $@ $(OUT)/route.odb flow/clock_rehang.tcl flow/eco_route.tcl flow/clock_gates.tcl flow/extract.tcl $(FUNC_SDC) $(SETUP)

$(OUT)/clock_rehang.odb: $(WORK)/clock_rehang.stamp
	EXTRACT_STAGE=route EXTRACT_SPEF=$(WORK)/route.spef $(OPENROAD) -log $(OUT)/logs/clock_rehang_extract.log flow/extract.tcl
	@$(call eco_attempts,clock_rehang,EXTRACT_SPEF=$(WORK)/route.spef)

clock_rehang: $(OUT)/clock_rehang.odb

# Clock leaf ECO on the extracted wires of the rehang
$(WORK)/clock_eco.stamp: $(OUT)/clock_rehang.odb FORCE
	@$(STAMP) $@ $(OUT)/clock_rehang.odb flow/clock_eco.tcl flow/clock_balance.tcl flow/eco_route.tcl flow/clock_gates.tcl flow/extract.tcl \
	  flow/reports.tcl $(FUNC_SDC) $(SETUP)

$(OUT)/clock_eco.odb: $(WORK)/clock_eco.stamp
	EXTRACT_STAGE=clock_rehang EXTRACT_SPEF=$(WORK)/clock_rehang.spef $(OPENROAD) -log $(OUT)/logs/clock_eco_extract.log flow/extract.tcl
	@rm -f $(WORK)/clock_eco_choices.tcl
	@$(call eco_attempts,clock_eco,EXTRACT_SPEF=$(WORK)/clock_rehang.spef CLOCK_ECO_CHOICES=$(WORK)/clock_eco_choices.tcl)

clock_eco: $(OUT)/clock_eco.odb

# Timing ECO on the extracted wires after the clock ECO, then a second pass on the first pass's own routing,
# extracted, which repairs only what fails there, then a flavour swap on the second pass's routing, extracted
$(WORK)/eco.stamp: $(OUT)/clock_eco.odb FORCE
	@$(STAMP) $@ $(OUT)/clock_eco.odb flow/eco.tcl flow/eco_route.tcl flow/clock_gates.tcl flow/extract.tcl \
	  flow/vt_swap.tcl flow/reports.tcl $(FUNC_SDC) $(SETUP)

$(OUT)/eco.odb: $(WORK)/eco.stamp
	EXTRACT_STAGE=clock_eco EXTRACT_SPEF=$(WORK)/clock_eco.spef $(OPENROAD) -log $(OUT)/logs/eco_extract.log flow/extract.tcl
	@$(call eco_attempts,eco,ECO_STAGE=clock_eco EXTRACT_SPEF=$(WORK)/clock_eco.spef ECO_OUT=eco_pass1)
	EXTRACT_STAGE=eco_pass1 EXTRACT_SPEF=$(WORK)/eco_pass1.spef $(OPENROAD) -log $(OUT)/logs/eco_pass2_extract.log flow/extract.tcl
	@$(call eco_attempts,eco_pass2,ECO_PASS=2 ECO_STAGE=eco_pass1 EXTRACT_SPEF=$(WORK)/eco_pass1.spef ECO_OUT=eco_pass2,eco)
	EXTRACT_STAGE=eco_pass2 EXTRACT_SPEF=$(WORK)/eco_pass2.spef $(OPENROAD) -log $(OUT)/logs/vt_swap_extract.log flow/extract.tcl
	ECO_STAGE=eco_pass2 EXTRACT_SPEF=$(WORK)/eco_pass2.spef ECO_OUT=eco $(OPENROAD) -log $(OUT)/logs/vt_swap.log flow/vt_swap.tcl

eco: $(OUT)/eco.odb

# Fill, final database, DEF and netlist
$(WORK)/final.stamp: $(OUT)/eco.odb FORCE
	@$(STAMP) $@ $(OUT)/eco.odb flow/final.tcl flow/route_image.py $(SETUP)

$(OUT)/final.odb: $(WORK)/final.stamp
	$(OPENROAD) -log $(OUT)/logs/final.log flow/final.tcl
	$(PYTHON_EXE) flow/route_image.py $(OUT)/final.def $(OUT)/reports/route.png

final: $(OUT)/final.odb

# GDS from the final DEF; the kit's SRAMs have abstracts only
KIT_DIR := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(foreach vt,L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram_256x64,$(KIT_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_LYT := $(WORK)/klayout/klayout.lyt

$(KLAYOUT_LYT): $(KIT_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	cp $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(dir $@)klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KIT_DIR)/KLayout/asap7.lyt --output $@ \
	  --lef-files $(dir $@)klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $(abspath $(OUT)) \
	  --map-files $(wildcard $(KIT_DIR)/*map)

$(OUT)/final.gds: $(OUT)/final.odb $(KLAYOUT_LYT)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(OUT)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(KLAYOUT_LYT) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(OUT)/logs/gds.log 2>&1 || { tail -20 $(OUT)/logs/gds.log; exit 1; }
	@grep -E "ERROR|WARNING|INFO\] (All|No orphan)" $(OUT)/logs/gds.log | sort | uniq -c || true

gds: $(OUT)/final.gds

# Extracted views: SPEF and timing at each corner
$(OUT)/views.done: $(OUT)/final.odb flow/views.tcl
	$(OPENROAD) -log $(OUT)/logs/views.log flow/views.tcl
	@touch $@

views: $(OUT)/views.done

# What CI runs: synthesis to global placement, then the constraint, layout and scan checks side by side
CI_PLACE_CHECKS := ci-check-func ci-check-shift test-ci-checks ci-check-floorplan test-check-floorplan test-check-scan
.PHONY: $(CI_PLACE_CHECKS)

ci-place: $(CI_PLACE_CHECKS)

ci-check-func ci-check-shift: ci-check-%: $(OUT)/global_place.odb
	CHECK_DESIGN=$(OUT)/global_place.odb CHECK_MODE=$* $(OPENROAD) -log $(OUT)/logs/ci_place_$*.log flow/ci_checks.tcl

# Setup count case: two flops, one clocked from a port without a clock, must fail exactly the listed count items
SETUP_CASE_LOG := $(WORK)/cases/setup_one.log

test-ci-checks: $(LIB_DIR)/.unpacked
	@mkdir -p $(dir $(SETUP_CASE_LOG))
	@if $(OPENROAD) -log $(SETUP_CASE_LOG) tests/cases/setup_one/count.tcl; then \
	  echo "error: the placement gate passed the setup count case"; exit 1; \
	fi; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(SETUP_CASE_LOG) | sort); \
	expected=$$(grep -v '^#' tests/cases/setup_one/failures.txt | sort); \
	if [ "$$failed" != "$$expected" ]; then \
	  echo "error: the setup count case failed on" $$failed "instead of" $$expected; exit 1; \
	fi; \
	echo "the placement gate failed on the setup count case's" $$(echo $$failed | wc -w) "count items, as it must"

ci-check-floorplan: $(OUT)/global_place.odb
	$(call check_floorplan,$(OUT)/global_place.odb,flow/settings.tcl,constraints/pin_order.txt,global_place)

# Sign-off of the RTL, the bench and its mutants, and of the placed constraints, at both grades: the
# specification's 976.5625 ps (signoff/manaus_ec.toml) and the fast grade's 887.784 ps
# (signoff/manaus_ec_fast.toml, with design_fast.json), both on the same build
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
FAST_CONFIG := signoff/$(DESIGN)_fast.toml
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR ?= build/signoff

function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function

# The fast grade's bench runs at its own period; coverage and mutants don't depend on the period
function-check-fast:
	python3 scripts/design_fast.py --check design.json design_fast.json
	signoff run $(FAST_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function_fast

# Write the fast grade's design description from design.json
design-fast:
	python3 scripts/design_fast.py design.json design_fast.json

early-check: early-check-spec early-check-fast

early-check-spec: $(OUT)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/global_place.odb -j $(THREADS) --out $(SIGNOFF_DIR)/early

early-check-fast: $(OUT)/global_place.odb
	signoff run $(FAST_CONFIG) --early $(OUT)/global_place.odb -j $(THREADS) --out $(SIGNOFF_DIR)/early_fast

# What CI runs, and the README's test command. The function checks run beside synthesis, which uses one core,
# and take no more cores than placement leaves free of its THREADS.
CI_JOBS ?= 6
CI_SIGNOFF_JOBS ?= 6

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS) function-check function-check-fast ci-place early-check \
	  lockstep test-lockstep apb-reset test-apb-reset

# Whole sign-off: every stage to GDS and views, the command at both grades with every group and its record,
# then the own checks
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FAST_OUT ?= build/signoff/full_fast

signoff:
	$(MAKE) --no-print-directory gds views handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_FAST_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Floorplan check, and its own failure case
check-floorplan: $(OUT)/floorplan.odb
	$(call check_floorplan,$(OUT)/floorplan.odb,flow/settings.tcl,constraints/pin_order.txt,floorplan)

test-check-floorplan:
	@mkdir -p $(WORK)
	@if $(call check_floorplan,tests/cases/floorplan_bad/floorplan.def,tests/cases/floorplan_bad/settings.tcl,tests/cases/floorplan_bad/pin_order.txt,floorplan); then \
	  echo "error: the floorplan check passed a bad floorplan"; exit 1; \
	else echo "check_floorplan failed on the bad case, as it must"; fi

# Scan case: the placed design with broken chains must fail exactly the listed scan items
SCAN_CASE := $(WORK)/cases/scan_bad.odb

test-check-scan: $(OUT)/global_place.odb
	@mkdir -p $(dir $(SCAN_CASE))
	CASE_DESIGN=$(OUT)/global_place.odb CASE_OUT=$(SCAN_CASE) $(OPENROAD) -log $(WORK)/cases/scan_bad.log tests/cases/scan_bad/break_chains.tcl
	@if $(call check_floorplan,$(SCAN_CASE),flow/settings.tcl,constraints/pin_order.txt,global_place); then \
	  echo "error: the floorplan check passed broken scan chains"; exit 1; \
	fi; \
	failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(WORK)/check_floorplan_$(subst /,_,$(SCAN_CASE)).log | sort); \
	expected=$$(grep -v '^#' tests/cases/scan_bad/failures.txt | sort); \
	if [ "$$failed" != "$$expected" ]; then \
	  echo "error: the scan case failed on" $$failed "instead of" $$expected; exit 1; \
	fi; \
	line=$$(awk '$$1 == "FAIL" && $$2 == "scan.flops"' $(WORK)/check_floorplan_$(subst /,_,$(SCAN_CASE)).log); \
	for flop in $$(grep -v '^#' tests/cases/scan_bad/unscanned.txt); do \
	  if ! echo "$$line" | grep -qF -- "$$flop"; then echo "error: the scan.flops failure does not name $$flop"; exit 1; fi; \
	done; \
	echo "check_floorplan failed on the scan case's" $$(echo $$failed | wc -w) "items and named its" \
	  $$(grep -vc '^#' tests/cases/scan_bad/unscanned.txt) "flops without scan, as it must"

clean:
	rm -rf $(OUT) $(WORK)/*.stamp

FORCE:

# Own checks of what sign-off does not measure; each must fail on its bad case under tests/cases
.PHONY: scan-sim xsim flat-timing targets own-checks
SCRIPTS_OUT := build/scripts
SCRIPT_THREADS ?= 2

# Scan shift through every chain, from the final database once there is one
SCAN_DATABASE ?= $(firstword $(wildcard $(OUT)/final.odb) $(OUT)/place.odb)
SCAN_NETLIST ?=
SCAN_OUT ?= $(SCRIPTS_OUT)/scan_sim

scan-sim:
	THREADS=$(SCRIPT_THREADS) python3 scripts/scan_sim.py $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--database $(SCAN_DATABASE)) \
	  --out $(SCAN_OUT) --threads $(SCRIPT_THREADS)

# Four-state RTL after reset; a module that Icarus cannot read can run as Yosys elaborates it
XSIM_FILES ?=
XSIM_ELABORATE ?=
XSIM_OUT ?= $(SCRIPTS_OUT)/xsim

xsim:
	python3 scripts/xsim.py $(if $(XSIM_FILES),--files $(XSIM_FILES)) $(if $(XSIM_ELABORATE),--elaborate $(XSIM_ELABORATE)) \
	  $(if $(XSIM_ID),--id $(XSIM_ID)) --out $(XSIM_OUT)

# Freeze and load enable timing: the final netlist and SPEF when written, else a database with estimated wires
FINAL_VIEWS := $(OUT)/final.v $(OUT)/final_slow.spef $(OUT)/final_fast.spef
FLAT_NETLIST ?= $(if $(filter 3,$(words $(wildcard $(FINAL_VIEWS)))),$(OUT)/final.v)
FLAT_SPEF_SLOW ?= $(OUT)/final_slow.spef
FLAT_SPEF_FAST ?= $(OUT)/final_fast.spef
FLAT_DATABASE ?= $(OUT)/place.odb
FLAT_CLOCKS ?= $(if $(filter %/place.odb,$(FLAT_DATABASE)),ideal,propagated)
FLAT_SDC ?= $(FUNC_SDC)
FLAT_OUT ?= $(SCRIPTS_OUT)/flat_timing

flat-timing: $(LIB_DIR)/.unpacked
	@mkdir -p $(FLAT_OUT)
	THREADS=$(SCRIPT_THREADS) FLAT_NETLIST=$(FLAT_NETLIST) FLAT_SPEF_SLOW=$(FLAT_SPEF_SLOW) FLAT_SPEF_FAST=$(FLAT_SPEF_FAST) \
	  FLAT_DATABASE=$(FLAT_DATABASE) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_SDC=$(FLAT_SDC) FLAT_REPORT=$(FLAT_OUT)/paths.rpt \
	  openroad -no_init -exit -threads $(SCRIPT_THREADS) -log $(FLAT_OUT)/flat_timing.log scripts/flat_timing.tcl

# Fast grade's endpoint classes on a stage's database: setup endpoints under CLASS_SLACK_PS at CLASS_PERIOD_PS,
# at SS, on the extracted wires when CLASS_SPEF is given, else on the placement estimate
CLASS_STAGE ?= place
CLASS_PERIOD_PS ?= 887.784
CLASS_SLACK_PS ?= 0
CLASS_SPEF ?=
CLASS_OUT ?= $(OUT)/reports/classes_$(CLASS_STAGE)

classes: $(LIB_DIR)/.unpacked
	@mkdir -p $(dir $(CLASS_OUT))
	CLASS_ODB=$(OUT)/$(CLASS_STAGE).odb CLASS_SPEF=$(CLASS_SPEF) CLASS_PERIOD_PS=$(CLASS_PERIOD_PS) CLASS_SLACK_PS=$(CLASS_SLACK_PS) \
	  CLASS_OUT=$(CLASS_OUT).paths $(OPENROAD) -log $(CLASS_OUT).log scripts/endpoint_classes.tcl
	python3 scripts/endpoint_classes.py $(CLASS_OUT).paths | tee $(CLASS_OUT).txt

# Targets: cell flavours of the latest database, floorplan, clock tree and the bench workload
STAGE_DATABASES := $(foreach stage,final route global_route cts place,$(OUT)/$(stage).odb)
TARGETS_DATABASE ?= $(or $(firstword $(wildcard $(STAGE_DATABASES))),$(OUT)/place.odb)
CLOCK_DATABASE ?= $(firstword $(wildcard $(filter-out $(OUT)/place.odb,$(STAGE_DATABASES))))
# The views' SPEF belongs to the final database only; any other database gets estimated wires
CLOCK_FINAL = $(filter $(abspath $(OUT)/final.odb),$(abspath $(CLOCK_DATABASE)))
CLOCK_SPEF_SLOW ?= $(if $(CLOCK_FINAL),$(wildcard $(OUT)/final_slow.spef))
CLOCK_SPEF_FAST ?= $(if $(CLOCK_FINAL),$(wildcard $(OUT)/final_fast.spef))
TARGETS_ONLY ?= flavours floorplan clock workload holdbuf
TARGETS_WORKLOAD_LOG ?=
TARGETS_OUT ?= $(SCRIPTS_OUT)/targets
WORKLOAD_DIR := $(SCRIPTS_OUT)/workload
BENCH_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))' 2>/dev/null)

BENCH_INC ?= tb

$(WORKLOAD_DIR)/obj/bench: $(BENCH_FILES) $(wildcard $(BENCH_INC)/*.svh) design.json
	@mkdir -p $(WORKLOAD_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --x-initial unique --x-assign unique -I$(BENCH_INC) --Mdir $(WORKLOAD_DIR)/obj --top-module manaus_ec_tb \
	  -o bench -j $(SCRIPT_THREADS) $(BENCH_FILES) > $(WORKLOAD_DIR)/build.log 2>&1 || { tail $(WORKLOAD_DIR)/build.log; exit 1; }

TARGETS_BENCH := $(if $(filter workload,$(TARGETS_ONLY)),$(if $(TARGETS_WORKLOAD_LOG),,$(WORKLOAD_DIR)/obj/bench))

# Hold buffer case: a database generated with one hold buffer past the limit
HOLD_CASE := $(SCRIPTS_OUT)/cases/hold_buffers/final.odb

$(HOLD_CASE): tests/cases/targets/hold_buffers_bad.tcl
	@mkdir -p $(dir $@)
	CASE_OUT=$@ openroad -no_init -exit -threads $(SCRIPT_THREADS) -log $(dir $@)generate.log tests/cases/targets/hold_buffers_bad.tcl

targets: $(LIB_DIR)/.unpacked $(TARGETS_BENCH) $(filter $(HOLD_CASE),$(TARGETS_DATABASE))
	$(if $(TARGETS_BENCH),$(TARGETS_BENCH) +test=workload +period_ns=0.9765625 > $(WORKLOAD_DIR)/run_workload.log 2>&1 \
	  || echo "targets: the workload run exited with $$?")
	python3 scripts/targets.py --only $(TARGETS_ONLY) --database $(TARGETS_DATABASE) --floorplan $(OUT)/floorplan.odb \
	  --clock-database "$(CLOCK_DATABASE)" --clock-spef-slow "$(CLOCK_SPEF_SLOW)" --clock-spef-fast "$(CLOCK_SPEF_FAST)" \
	  --workload-log $(or $(TARGETS_WORKLOAD_LOG),$(WORKLOAD_DIR)/run_workload.log) \
	  --out $(TARGETS_OUT) --threads $(SCRIPT_THREADS)

# Show each check failing on its bad case, then run all four on the design
OWN_CHECK_CASES := \
  "scan-sim SCAN_NETLIST=tests/cases/scan_sim/netlist.v SCAN_OUT=$(SCRIPTS_OUT)/cases/scan_sim" \
  "scan-sim SCAN_NETLIST=tests/cases/scan_sim_async/netlist.v SCAN_OUT=$(SCRIPTS_OUT)/cases/scan_sim_async" \
  "xsim XSIM_FILES=tests/cases/xsim/manaus_ec_unreset.sv XSIM_ELABORATE= XSIM_OUT=$(SCRIPTS_OUT)/cases/xsim" \
  "flat-timing FLAT_SDC=tests/cases/flat_timing/exceptions.sdc FLAT_OUT=$(SCRIPTS_OUT)/cases/flat_timing" \
  "targets TARGETS_ONLY=workload TARGETS_WORKLOAD_LOG=tests/cases/targets/run_workload.log TARGETS_OUT=$(SCRIPTS_OUT)/cases/targets" \
  "targets TARGETS_ONLY=clock CLOCK_SPEF_SLOW=tests/cases/targets/clock_unannotated.spef CLOCK_SPEF_FAST=tests/cases/targets/clock_unannotated.spef TARGETS_OUT=$(SCRIPTS_OUT)/cases/targets_clock" \
  "targets TARGETS_ONLY=holdbuf TARGETS_DATABASE=$(HOLD_CASE) TARGETS_OUT=$(SCRIPTS_OUT)/cases/targets_holdbuf"

own-checks: $(HOLD_CASE)
	@status=0; \
	for case in $(OWN_CHECK_CASES); do \
	  if $(MAKE) --no-print-directory $$case; then \
	    echo "own-checks: $${case%% *} passed its bad case"; status=1; \
	  else echo "own-checks: $${case%% *} failed on its bad case, as it must"; fi; \
	done; \
	for check in scan-sim xsim flat-timing targets check-abstract test-check-abstract test-handoff-checks lef-pins test-lef-pins; do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check failed"; status=1; }; \
	done; \
	exit $$status

# Lockstep test of the RTL against the reference model, and its bad case: the echo canceller's step size
# decoded from the register instead of its next value, one cycle late, which only a write of LMS_CTRL
# while the taps adapt can show
.PHONY: lockstep test-lockstep
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_CYCLES ?= 300000
LOCKSTEP_OUT ?= build/lockstep
LOCKSTEP_LAG_OUT := build/lockstep_lag
LOCKSTEP_LAG_SED := tests/cases/lockstep_lag/mu_shift_lag.sed
LOCKSTEP_BENCH := model/sram/fakeregfile_128x64.sv model/sram/fakeram_256x64.sv model/sram/fakeram7_64x256.sv \
  model/manaus_ec_model.sv tests/lockstep/lockstep_tb.sv

# Build the bench in $(1) on the RTL files $(2)
lockstep_build = mkdir -p $(1) && \
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(1)/obj --top-module lockstep_tb -o lockstep \
  -j $(SCRIPT_THREADS) $(2) $(LOCKSTEP_BENCH) > $(1)/build.log 2>&1 || { tail $(1)/build.log; exit 1; }

# Run every seed of the bench in $(1), with random power-up state, and print each result line
lockstep_run = for seed in $(LOCKSTEP_SEEDS); do \
    start=$$(date +%s%N); \
    $(1)/obj/lockstep +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +verilator+seed+$$seed +verilator+rand+reset+2 \
      > $(1)/seed_$$seed.log 2>&1; \
    echo "$$seed $$?" >> $(1)/status.txt; \
    grep -E '^(MISMATCH|LOCKSTEP|ERROR)' $(1)/seed_$$seed.log | head -5 || echo "lockstep: seed $$seed gave no result line"; \
    echo "lockstep: seed $$seed took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
  done

$(LOCKSTEP_OUT)/obj/lockstep: $(RTL_FILES) $(LOCKSTEP_BENCH) design.json
	@echo "lockstep: building the bench on $(words $(RTL_FILES)) RTL files"
	@$(call lockstep_build,$(LOCKSTEP_OUT),$(RTL_FILES))

lockstep: $(LOCKSTEP_OUT)/obj/lockstep
	@rm -f $(LOCKSTEP_OUT)/status.txt
	@$(call lockstep_run,$(LOCKSTEP_OUT))
	@passed=0; for seed in $(LOCKSTEP_SEEDS); do \
	  if grep -q '^LOCKSTEP PASS' $(LOCKSTEP_OUT)/seed_$$seed.log && grep -q "^$$seed 0$$" $(LOCKSTEP_OUT)/status.txt; then \
	    passed=$$((passed + 1)); fi; \
	done; \
	if [ $$passed -ne $(words $(LOCKSTEP_SEEDS)) ]; then \
	  echo "lockstep: FAIL, $$passed of $(words $(LOCKSTEP_SEEDS)) seeds passed (logs in $(LOCKSTEP_OUT))"; exit 1; fi; \
	echo "lockstep: PASS, all $(words $(LOCKSTEP_SEEDS)) seeds of $(LOCKSTEP_CYCLES) cycles"

# The bad case's RTL is a copy with the patch applied; a patch that changes nothing stops the target.
$(LOCKSTEP_LAG_OUT)/obj/lockstep: $(RTL_FILES) $(LOCKSTEP_BENCH) $(LOCKSTEP_LAG_SED) design.json
	@test -n "$(filter %/manaus_ec.sv,$(RTL_FILES))" || { echo "test-lockstep: no manaus_ec.sv among the RTL files"; exit 1; }
	@rm -rf $(LOCKSTEP_LAG_OUT)/rtl && mkdir -p $(LOCKSTEP_LAG_OUT)/rtl
	@cp $(RTL_FILES) $(LOCKSTEP_LAG_OUT)/rtl/
	@sed -f $(LOCKSTEP_LAG_SED) $(filter %/manaus_ec.sv,$(RTL_FILES)) > $(LOCKSTEP_LAG_OUT)/rtl/manaus_ec.sv
	@sed -n '/u_echo[[:space:]]*(/,/);/p' $(LOCKSTEP_LAG_OUT)/rtl/manaus_ec.sv \
	  | grep -q '\.cfg_mu_shift_next[[:space:]]*(cfg_mu_shift)' \
	  || { echo "test-lockstep: $(LOCKSTEP_LAG_SED) does not apply to $(filter %/manaus_ec.sv,$(RTL_FILES))"; exit 1; }
	@echo "test-lockstep: building the bench on the RTL with the step size decoded one cycle late"
	@$(call lockstep_build,$(LOCKSTEP_LAG_OUT),$(addprefix $(LOCKSTEP_LAG_OUT)/rtl/,$(notdir $(RTL_FILES))))

# Every seed must end in a mismatch; a crash, a coverage failure or a pass does not count.
test-lockstep: $(LOCKSTEP_LAG_OUT)/obj/lockstep
	@rm -f $(LOCKSTEP_LAG_OUT)/status.txt
	@$(call lockstep_run,$(LOCKSTEP_LAG_OUT))
	@caught=0; for seed in $(LOCKSTEP_SEEDS); do \
	  if grep -q '^LOCKSTEP FAIL seed [0-9]*: first mismatch' $(LOCKSTEP_LAG_OUT)/seed_$$seed.log \
	     && ! grep -q "^$$seed 0$$" $(LOCKSTEP_LAG_OUT)/status.txt; then caught=$$((caught + 1)); fi; \
	done; \
	if [ $$caught -ne $(words $(LOCKSTEP_SEEDS)) ]; then \
	  echo "test-lockstep: FAIL, the lockstep test caught the late step size in $$caught of $(words $(LOCKSTEP_SEEDS)) seeds"; exit 1; fi; \
	echo "test-lockstep: the lockstep test failed on the late step size in all $(words $(LOCKSTEP_SEEDS)) seeds, as it must"

# APB reset handshake test, each case run on its own from power-up on the RTL in RTL_FILES
.PHONY: apb-reset
APB_RESET_CASES ?= 1a 1b 1c 1d 1e 1f 2 3a 3b 3c 3d 3e 3f 4a 4b 4c 4d 4e 4f 4g 4h 4i 4j 5a 5b 5c 5d 5e 5f 6 7a 7b 7c 7d 7e \
  8a 8b 8c 8d 8e 8f 8g
APB_RESET_OUT ?= build/apb_reset
APB_RESET_BENCH := model/sram/fakeregfile_128x64.sv model/sram/fakeram_256x64.sv model/sram/fakeram7_64x256.sv \
  tests/apb_reset/apb_reset_tb.sv

$(APB_RESET_OUT)/obj/apb_reset: $(RTL_FILES) $(APB_RESET_BENCH) design.json
	@test -n "$(RTL_FILES)" || { echo "apb-reset: no RTL (design.json has no files; give RTL_FILES)"; exit 1; }
	@echo "apb-reset: building the bench on $(words $(RTL_FILES)) RTL files"
	@mkdir -p $(APB_RESET_OUT)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(APB_RESET_OUT)/obj --top-module apb_reset_tb -o apb_reset \
	  -j $(SCRIPT_THREADS) $(RTL_FILES) $(APB_RESET_BENCH) > $(APB_RESET_OUT)/build.log 2>&1 \
	  || { tail $(APB_RESET_OUT)/build.log; exit 1; }

# Every case prints one result line, and a case without one or with a non-zero exit fails.
apb-reset: $(APB_RESET_OUT)/obj/apb_reset
	@passed=0; failed=""; \
	for name in $(APB_RESET_CASES); do \
	  start=$$(date +%s%N); \
	  $(APB_RESET_OUT)/obj/apb_reset +case=$$name +verilator+seed+1 +verilator+rand+reset+2 \
	    > $(APB_RESET_OUT)/case_$$name.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E '^APB_RESET (PASS|FAIL) case ' $(APB_RESET_OUT)/case_$$name.log | head -1); \
	  took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && echo "$$line" | grep -q '^APB_RESET PASS'; then \
	    passed=$$((passed + 1)); echo "$$line ($$took ms)"; \
	  else \
	    failed="$$failed $$name"; echo "$${line:-APB_RESET FAIL case $$name: no result line, exit $$status} ($$took ms)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "apb-reset: FAIL, $$passed of $(words $(APB_RESET_CASES)) cases passed, failed:$$failed (logs in $(APB_RESET_OUT))"; \
	  exit 1; \
	fi; \
	echo "apb-reset: PASS, all $(words $(APB_RESET_CASES)) cases"

# Bad cases of the APB reset test: each patch breaks one part of the mend in a copy of the RTL, and the
# cases in its failures.txt must all fail on it
APB_RESET_BAD := apb_reset_lone apb_reset_plain apb_reset_glitch apb_reset_ungated apb_reset_dropped
.PHONY: test-apb-reset
test-apb-reset:
	@for bad in $(APB_RESET_BAD); do \
	  dir=tests/cases/$$bad; out=build/$$bad; target=$$(cat $$dir/target.txt); \
	  rm -rf $$out/rtl && mkdir -p $$out/rtl && cp $(RTL_FILES) $$out/rtl/ || exit 1; \
	  sed -f $$dir/patch.sed $$target > $$out/rtl/$$(basename $$target); \
	  if cmp -s $$target $$out/rtl/$$(basename $$target); then echo "test-apb-reset: $$dir/patch.sed does not apply to $$target"; exit 1; fi; \
	  echo "test-apb-reset: $$bad, $$(grep -v '^#' $$dir/patch.sed | grep . | head -1)"; \
	  cases=$$(grep -v '^#' $$dir/failures.txt | tr '\n' ' '); \
	  $(MAKE) --no-print-directory apb-reset APB_RESET_OUT=$$out RTL_FILES="$(addprefix $$out/rtl/,$(notdir $(RTL_FILES)))" \
	    APB_RESET_CASES="$$cases" > $$out/run.log 2>&1; \
	  for name in $$cases; do \
	    if ! grep -q "^APB_RESET FAIL case $$name" $$out/run.log; then \
	      echo "test-apb-reset: FAIL, case $$name passed on $$bad (log $$out/run.log)"; exit 1; fi; \
	  done; \
	  echo "test-apb-reset: cases $$cases failed on $$bad, as they must"; \
	done

# Hand-off views and the node's acceptance of them
include flow/handoff.mk scripts/check_abstract.mk
