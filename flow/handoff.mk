# Hand-off views for the node

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(WORK)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_SDCS := func func_fast shift
HANDOFF_SPEFS := $(OUT)/final_slow.spef $(OUT)/final_fast.spef
HANDOFF_KIT := flow/kit.tcl flow/settings.tcl
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach name,$(HANDOFF_SDCS),_$(name).sdc)) \
  $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/scan_chains.txt

# Kit cells of each corner; the SRAMs have a typical view only
handoff_process = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
# The kit has one set of extraction rules, so the typical corner reads the slow SPEF
handoff_spef = $(OUT)/final_$(if $(filter fast,$(1)),fast,slow).spef

.PHONY: handoff test-handoff-checks

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS) MANIFEST) files in $(HANDOFF_DIR)"

# The views stage writes the SPEF, and the final stage the netlist
$(HANDOFF_SPEFS): $(OUT)/views.done ;
$(OUT)/final.v: $(OUT)/final.odb ;

# Layout and netlist as the flow wrote them
$(HANDOFF_DIR)/$(DESIGN).gds: $(OUT)/final.gds flow/handoff_gds.py
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	$(PYTHON_EXE) flow/handoff_gds.py --design $(DESIGN) --summary $(HANDOFF_WORK)/gds.txt $<
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(OUT)/final.v
	@mkdir -p $(dir $@)
	@grep -q "^module $(DESIGN) " $< || { echo "handoff: $< has no module $(DESIGN)"; exit 1; }
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: constraints/pin_order.txt
	@mkdir -p $(dir $@)
	cp $< $@

# SPEF of each corner: the views stage writes the same wires for slow and fast
$(HANDOFF_DIR)/$(DESIGN)_slow.spef $(HANDOFF_DIR)/$(DESIGN)_fast.spef: $(HANDOFF_DIR)/$(DESIGN)_%.spef: $(OUT)/final_%.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN)_typical.spef: $(HANDOFF_SPEFS)
	@mkdir -p $(dir $@)
	@[ "$$(grep -v '^\*DATE' $(OUT)/final_slow.spef | md5sum)" = "$$(grep -v '^\*DATE' $(OUT)/final_fast.spef | md5sum)" ] || \
	  { echo "handoff: the slow and fast SPEF differ, so the typical corner has no SPEF of its own"; exit 1; }
	cp $(OUT)/final_slow.spef $@

# LEF abstract, then read back in a fresh session
$(HANDOFF_DIR)/$(DESIGN).lef: $(OUT)/final.odb $(OUT)/final.v constraints/pin_order.txt flow/handoff_lef.tcl flow/handoff_lef_check.tcl $(HANDOFF_KIT)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	HANDOFF_LEF=$(HANDOFF_WORK)/$(DESIGN).lef HANDOFF_WORK=$(HANDOFF_WORK) DESIGN=$(DESIGN) \
	  $(OPENROAD) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl
	HANDOFF_LEF=$(HANDOFF_WORK)/$(DESIGN).lef HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_NETLIST=$(OUT)/final.v \
	  HANDOFF_PINS=constraints/pin_order.txt DESIGN=$(DESIGN) $(OPENROAD) -log $(HANDOFF_WORK)/lef_check.log flow/handoff_lef_check.tcl
	cp $(HANDOFF_WORK)/$(DESIGN).lef $@

# Liberty of each corner, one session each, from the functional SDC without its driving cell and port load.
# write_timing_model counts a port's driving cell into every arc and adds its set_load to the pin capacitance.
$(HANDOFF_WORK)/$(DESIGN)_model.sdc: $(FUNC_SDC) flow/handoff.mk
	@mkdir -p $(dir $@)
	@grep -q '^set_driving_cell ' $< || { echo "handoff: $< has no set_driving_cell to leave out"; exit 1; }
	@grep -q '^set_load ' $< || { echo "handoff: $< has no set_load to leave out"; exit 1; }
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@

# Model of a corner at a period of clk, written to a file with its log
handoff_model = HANDOFF_CORNER=$(1) HANDOFF_PROCESS=$(call handoff_process,$(1)) HANDOFF_SPEF=$(call handoff_spef,$(1)) \
  HANDOFF_PERIOD_PS=$(2) HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_model.sdc HANDOFF_LIB=$(3) DESIGN=$(DESIGN) \
  $(OPENROAD) -log $(4) flow/handoff_lib.tcl
HANDOFF_MODEL_INPUTS := $(OUT)/final.odb $(HANDOFF_SPEFS) $(HANDOFF_WORK)/$(DESIGN)_model.sdc flow/handoff_lib.tcl $(HANDOFF_KIT) $(LIB_DIR)/.unpacked

$(HANDOFF_WORK)/$(DESIGN)_%.lib: $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,$*,$(SPEC_PERIOD_PS),$@,$(HANDOFF_WORK)/lib_$*.log)

# The views serve both grades. Write the slow and fast models again at the fast grade's period and require
# the same arcs, so that a period-dependent line in the model SDC cannot go unnoticed.
HANDOFF_GRADE_CORNERS := slow fast

$(HANDOFF_WORK)/fast_grade/$(DESIGN)_%.lib: $(HANDOFF_MODEL_INPUTS)
	@mkdir -p $(dir $@)
	$(call handoff_model,$*,$(FAST_PERIOD_PS),$@,$(HANDOFF_WORK)/fast_grade/lib_$*.log)

$(HANDOFF_WORK)/liberty_grades.checked: $(foreach corner,$(HANDOFF_GRADE_CORNERS),$(HANDOFF_WORK)/$(DESIGN)_$(corner).lib \
  $(HANDOFF_WORK)/fast_grade/$(DESIGN)_$(corner).lib) flow/handoff_lib.py
	@for corner in $(HANDOFF_GRADE_CORNERS); do \
	  $(PYTHON_EXE) flow/handoff_lib.py grades --spec-period $(SPEC_PERIOD_PS) --fast-period $(FAST_PERIOD_PS) \
	    $(HANDOFF_WORK)/$(DESIGN)_$$corner.lib $(HANDOFF_WORK)/fast_grade/$(DESIGN)_$$corner.lib || exit 1; \
	done
	@touch $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/$(DESIGN)_%.lib $(OUT)/final.v flow/handoff_lib.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/handoff_lib.py corner --design $(DESIGN) --corner $* --netlist $(OUT)/final.v \
	  --kit-lib $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(call handoff_process,$*)_nldm_*.lib)) --out $@ $<

# The corners' clock-to-output must order slow, typical, fast, and every view must read back
$(HANDOFF_WORK)/liberty.checked: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) flow/handoff_lib.py flow/handoff_lib_read.tcl
	$(PYTHON_EXE) flow/handoff_lib.py compare --design $(DESIGN) $(filter %.lib,$^)
	HANDOFF_LIBS="$(filter %.lib,$^)" DESIGN=$(DESIGN) sta -no_init -exit flow/handoff_lib_read.tcl > $(HANDOFF_WORK)/lib_read.log 2>&1 \
	  || { cat $(HANDOFF_WORK)/lib_read.log; exit 1; }
	@! grep -E "Warning|Error" $(HANDOFF_WORK)/lib_read.log || { echo "handoff: the views read back with messages"; exit 1; }
	@grep "^handoff_lib_read" $(HANDOFF_WORK)/lib_read.log
	@touch $@

# Standalone SDC of each mode, resolved on the database and read back on the netlist at both corners. The flow's
# SDC picks its reference register at the corner that it is read at, and the standalone one names the slow
# corner's. At the fast corner the two registers' arrivals differ, by 5.0 ps at most in the fourth sign-off
# run's database, so the fast comparison allows 8 ps and the slow one none.
HANDOFF_FAST_TOLERANCE ?= 8.0

# Standalone SDC: name, mode, flow SDC, period of clk
define handoff_sdc
@mkdir -p $(dir $@) $(HANDOFF_WORK)
HANDOFF_MODE=$(2) HANDOFF_PERIOD_PS=$(4) HANDOFF_FLOW_SDC=$(3) HANDOFF_SPEF=$(OUT)/final_slow.spef HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(1).sdc \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/slack_$(1)_flow.txt $(OPENROAD) -log $(HANDOFF_WORK)/sdc_$(1).log flow/handoff_sdc.tcl
HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(1).sdc HANDOFF_NETLIST=$(OUT)/final.v HANDOFF_SPEF=$(OUT)/final_slow.spef \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/slack_$(1)_standalone.txt HANDOFF_FLOW_FIGURES=$(HANDOFF_WORK)/slack_$(1)_flow.txt DESIGN=$(DESIGN) \
  sta -no_init -exit -threads $(THREADS) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/sdc_$(1)_check.log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_check.log; exit 1; }
@grep -E "^(ok|FAIL) |^handoff" $(HANDOFF_WORK)/sdc_$(1)_check.log
@! grep -iE "warning|error" $(HANDOFF_WORK)/sdc_$(1)_check.log || { echo "handoff: the standalone $(1) SDC reads with messages"; exit 1; }
HANDOFF_MODE=$(2) HANDOFF_PERIOD_PS=$(4) HANDOFF_PROCESS=FF HANDOFF_FLOW_SDC=$(3) HANDOFF_SPEF=$(OUT)/final_fast.spef \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/slack_$(1)_flow_fast.txt $(OPENROAD) -log $(HANDOFF_WORK)/sdc_$(1)_fast.log flow/handoff_sdc.tcl
HANDOFF_SDC=$(HANDOFF_WORK)/$(DESIGN)_$(1).sdc HANDOFF_NETLIST=$(OUT)/final.v HANDOFF_SPEF=$(OUT)/final_fast.spef \
  HANDOFF_PROCESS=FF HANDOFF_TOLERANCE=$(HANDOFF_FAST_TOLERANCE) \
  HANDOFF_FIGURES=$(HANDOFF_WORK)/slack_$(1)_standalone_fast.txt HANDOFF_FLOW_FIGURES=$(HANDOFF_WORK)/slack_$(1)_flow_fast.txt DESIGN=$(DESIGN) \
  sta -no_init -exit -threads $(THREADS) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/sdc_$(1)_check_fast.log 2>&1 \
  || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_check_fast.log; exit 1; }
@grep -E "^(ok|FAIL) |^handoff" $(HANDOFF_WORK)/sdc_$(1)_check_fast.log
@! grep -iE "warning|error" $(HANDOFF_WORK)/sdc_$(1)_check_fast.log || { echo "handoff: the standalone $(1) SDC reads with messages"; exit 1; }
endef
HANDOFF_SDC_INPUTS := $(OUT)/final.odb $(OUT)/final.v $(HANDOFF_SPEFS) flow/handoff_sdc.tcl flow/handoff_sdc_check.tcl \
  flow/handoff_slack.tcl $(HANDOFF_KIT) $(LIB_DIR)/.unpacked

# Each mode at the specification's period, which the shift SDC does not read
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,$*,$*,$<,$(SPEC_PERIOD_PS))
	cp $(HANDOFF_WORK)/$(DESIGN)_$*.sdc $@

# Functional mode at the fast grade's period, which must differ from the specification grade's in the period of
# clk alone: its clock and the two crossings' bounds of one period. Each file's own period is written as a token,
# and every other line must be equal.
handoff_sdc_rest = grep -v -e '^\# Manaus-EC ' $(1) | \
  sed -E 's/(^|[^0-9.])$(subst .,\.,$(3))([^0-9.]|$$)/\1@clk_period_ps@\2/g' > $(2)

$(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc: $(FUNC_SDC) $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,func_fast,func,$<,$(FAST_PERIOD_PS))
	@$(call handoff_sdc_rest,$(HANDOFF_DIR)/$(DESIGN)_func.sdc,$(HANDOFF_WORK)/func_rest.sdc,$(SPEC_PERIOD_PS))
	@$(call handoff_sdc_rest,$(HANDOFF_WORK)/$(DESIGN)_func_fast.sdc,$(HANDOFF_WORK)/func_fast_rest.sdc,$(FAST_PERIOD_PS))
	@cmp -s $(HANDOFF_WORK)/func_rest.sdc $(HANDOFF_WORK)/func_fast_rest.sdc || \
	  { diff $(HANDOFF_WORK)/func_rest.sdc $(HANDOFF_WORK)/func_fast_rest.sdc | head; \
	    echo "handoff: the fast grade's SDC differs from the specification grade's beyond the period of clk"; exit 1; }
	@echo "handoff: the fast grade's SDC differs from the specification grade's in the period of clk alone"
	cp $(HANDOFF_WORK)/$(DESIGN)_func_fast.sdc $@

# Scan chains traced from the database
$(HANDOFF_DIR)/scan_chains.txt: $(OUT)/final.odb flow/handoff_scan.tcl flow/scan_trace.tcl $(HANDOFF_KIT)
	@mkdir -p $(dir $@) $(HANDOFF_WORK)
	HANDOFF_SCAN=$(HANDOFF_WORK)/scan_chains.txt DESIGN=$(DESIGN) $(OPENROAD) -log $(HANDOFF_WORK)/scan.log flow/handoff_scan.tcl
	cp $(HANDOFF_WORK)/scan_chains.txt $@

# Manifest of the folder
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/liberty.checked $(HANDOFF_WORK)/liberty_grades.checked flow/handoff_manifest.py
	$(PYTHON_EXE) flow/handoff_manifest.py --design $(DESIGN) --out-dir $(OUT) --gds-summary $(HANDOFF_WORK)/gds.txt \
	  --spec-period $(SPEC_PERIOD_PS) --fast-period $(FAST_PERIOD_PS) \
	  --folder $(HANDOFF_DIR) $(notdir $(HANDOFF_VIEWS))

# Keep each corner's model as write_timing_model wrote it
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(DESIGN)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_GRADE_CORNERS),$(HANDOFF_WORK)/fast_grade/$(DESIGN)_$(corner).lib)

# Show each hand-off check failing on a bad copy of the views: a LEF without its VDD pin and with a south pin
# on M4, the typical model checked as the fast one, a model with 10 fF of port load in its pins, the corners
# out of order, a fast-grade model with one value 1 ps off, an SDC with a misspelt port and 10 ps more setup
# uncertainty, and a fast-grade SDC at the specification's period
HANDOFF_CASES := $(HANDOFF_WORK)/cases

test-handoff-checks: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_CASES)
	@awk '/^  PIN VDD$$/ { skip = 1 } !skip { print } /^  END VDD$$/ { skip = 0 }' $(HANDOFF_WORK)/$(DESIGN).lef \
	  | sed '0,/LAYER M5 ;/s//LAYER M4 ;/' > $(HANDOFF_CASES)/$(DESIGN).lef
	@cp $(HANDOFF_WORK)/lef_expected.txt $(HANDOFF_CASES)/
	@if HANDOFF_LEF=$(HANDOFF_CASES)/$(DESIGN).lef HANDOFF_WORK=$(HANDOFF_CASES) HANDOFF_NETLIST=$(OUT)/final.v \
	  HANDOFF_PINS=constraints/pin_order.txt DESIGN=$(DESIGN) $(OPENROAD) -log $(HANDOFF_CASES)/lef_check.log flow/handoff_lef_check.tcl > /dev/null; then \
	  echo "error: the LEF check passed a LEF without VDD"; exit 1; fi
	@failed=$$(awk '$$1 == "FAIL" { print $$2 }' $(HANDOFF_CASES)/lef_check.log | sort | tr '\n' ' '); \
	for item in pins.edges supply.VDD; do \
	  case " $$failed" in *" $$item "*) ;; *) echo "error: the LEF check did not fail $$item, only $$failed"; exit 1 ;; esac; \
	done; echo "handoff_lef_check failed on the bad LEF ($$failed), as it must"
	@if $(PYTHON_EXE) flow/handoff_lib.py corner --design $(DESIGN) --corner fast --netlist $(OUT)/final.v \
	  --kit-lib $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_*.lib)) --out $(HANDOFF_CASES)/fast.lib \
	  $(HANDOFF_WORK)/$(DESIGN)_typical.lib > $(HANDOFF_CASES)/lib_corner.log; then \
	  echo "error: the Liberty check took the typical model for the fast one"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_CASES)/lib_corner.log; echo "handoff_lib.py corner failed on the typical model as the fast one, as it must"
	@perl -pe 's/^(\s*capacitance : )([0-9.]+);/$$1 . ($$2 > 0 ? sprintf("%.4f", $$2 + 10) : $$2) . ";"/e' \
	  $(HANDOFF_WORK)/$(DESIGN)_slow.lib > $(HANDOFF_CASES)/$(DESIGN)_loaded.lib
	@if $(PYTHON_EXE) flow/handoff_lib.py corner --design $(DESIGN) --corner slow --netlist $(OUT)/final.v \
	  --kit-lib $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib)) --out $(HANDOFF_CASES)/slow.lib \
	  $(HANDOFF_CASES)/$(DESIGN)_loaded.lib > $(HANDOFF_CASES)/lib_load.log; then \
	  echo "error: the Liberty check passed pins with the port load in them"; exit 1; fi
	@grep "^FAIL smallest input capacitance" $(HANDOFF_CASES)/lib_load.log || { cat $(HANDOFF_CASES)/lib_load.log; exit 1; }
	@echo "handoff_lib.py corner failed on the model with 10 fF of port load in its pins, as it must"
	@if $(PYTHON_EXE) flow/handoff_lib.py compare --design $(DESIGN) $(foreach corner,fast typical slow,$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
	  > $(HANDOFF_CASES)/lib_compare.log; then echo "error: the corner order check passed fast, typical, slow"; exit 1; fi
	@tail -1 $(HANDOFF_CASES)/lib_compare.log; echo "handoff_lib.py compare failed on the corners out of order, as it must"
	@perl -pe 'if (!$$done && s/values\("([0-9.]+)/sprintf("values(\"%.5f", $$1 + 1)/e) { $$done = 1 }' \
	  $(HANDOFF_WORK)/fast_grade/$(DESIGN)_slow.lib > $(HANDOFF_CASES)/$(DESIGN)_slow_fast_grade.lib
	@if $(PYTHON_EXE) flow/handoff_lib.py grades --spec-period $(SPEC_PERIOD_PS) --fast-period $(FAST_PERIOD_PS) \
	  $(HANDOFF_WORK)/$(DESIGN)_slow.lib $(HANDOFF_CASES)/$(DESIGN)_slow_fast_grade.lib > $(HANDOFF_CASES)/lib_grades.log; then \
	  echo "error: the grade comparison passed a model with one value 1 ps off"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_CASES)/lib_grades.log; echo "handoff_lib.py grades failed on the model with one value 1 ps off, as it must"
	@sed -e 's/^set_clock_uncertainty -setup 30 /set_clock_uncertainty -setup 40 /' -e 's/{rx_valid rx_data\[\*\]}/{rx_valid_in rx_data[*]}/' \
	  $(HANDOFF_DIR)/$(DESIGN)_func.sdc > $(HANDOFF_CASES)/$(DESIGN)_func.sdc
	@if HANDOFF_SDC=$(HANDOFF_CASES)/$(DESIGN)_func.sdc HANDOFF_NETLIST=$(OUT)/final.v HANDOFF_SPEF=$(OUT)/final_slow.spef \
	  HANDOFF_FIGURES=$(HANDOFF_CASES)/slack_func_standalone.txt HANDOFF_FLOW_FIGURES=$(HANDOFF_WORK)/slack_func_flow.txt DESIGN=$(DESIGN) \
	  sta -no_init -exit -threads $(THREADS) flow/handoff_sdc_check.tcl > $(HANDOFF_CASES)/sdc_check.log 2>&1 \
	  || ! grep -qi warning $(HANDOFF_CASES)/sdc_check.log; then \
	  echo "error: the SDC check passed a misspelt port or a changed WNS"; exit 1; fi
	@grep -iE "^(FAIL|warning)" $(HANDOFF_CASES)/sdc_check.log; echo "handoff_sdc_check failed on the bad SDC, as it must"
	@sed 's/^create_clock -name clk -period $(FAST_PERIOD_PS) /create_clock -name clk -period $(SPEC_PERIOD_PS) /' \
	  $(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc > $(HANDOFF_CASES)/$(DESIGN)_func_fast.sdc
	@! cmp -s $(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc $(HANDOFF_CASES)/$(DESIGN)_func_fast.sdc || \
	  { echo "error: no create_clock of clk at $(FAST_PERIOD_PS) ps in $(HANDOFF_DIR)/$(DESIGN)_func_fast.sdc"; exit 1; }
	@if HANDOFF_SDC=$(HANDOFF_CASES)/$(DESIGN)_func_fast.sdc HANDOFF_NETLIST=$(OUT)/final.v HANDOFF_SPEF=$(OUT)/final_slow.spef \
	  HANDOFF_FIGURES=$(HANDOFF_CASES)/slack_func_fast_standalone.txt HANDOFF_FLOW_FIGURES=$(HANDOFF_WORK)/slack_func_fast_flow.txt DESIGN=$(DESIGN) \
	  sta -no_init -exit -threads $(THREADS) flow/handoff_sdc_check.tcl > $(HANDOFF_CASES)/sdc_fast_check.log 2>&1; then \
	  echo "error: the SDC check passed the fast grade's SDC at the specification's period"; exit 1; fi
	@grep "^FAIL clk_period_ps" $(HANDOFF_CASES)/sdc_fast_check.log || { tail -5 $(HANDOFF_CASES)/sdc_fast_check.log; exit 1; }
	@echo "handoff_sdc_check failed on the fast grade's SDC at the specification's period, as it must"

# LEF pins against release 1.1's. flow/lef_pins_release11.txt holds the PIN blocks of release 1.1's hand-off LEF,
# written by 'make lef-pins-reference REFERENCE_LEF=...' from the LEF of a build of release 1.1's layout.
LEF_PINS_REFERENCE := flow/lef_pins_release11.txt
lef_pins = awk '/^  PIN / { keep = 1 } keep { print } /^  END / && keep { keep = 0 }' $(1)
.PHONY: lef-pins compare-lef-pins test-lef-pins lef-pins-reference

lef-pins: $(HANDOFF_DIR)/MANIFEST.txt
	@$(MAKE) --no-print-directory compare-lef-pins COMPARE_LEF=$(HANDOFF_DIR)/$(DESIGN).lef

compare-lef-pins:
	@mkdir -p $(HANDOFF_WORK)
	@test -f $(COMPARE_LEF) || { echo "error: no LEF $(COMPARE_LEF)"; exit 1; }
	@grep -v '^#' $(LEF_PINS_REFERENCE) > $(HANDOFF_WORK)/lef_pins_reference.txt
	@$(call lef_pins,$(COMPARE_LEF)) > $(HANDOFF_WORK)/lef_pins.txt
	@test -s $(HANDOFF_WORK)/lef_pins_reference.txt && test -s $(HANDOFF_WORK)/lef_pins.txt || \
	  { echo "error: no pins in $(COMPARE_LEF) or $(LEF_PINS_REFERENCE)"; exit 1; }
	@cmp -s $(HANDOFF_WORK)/lef_pins_reference.txt $(HANDOFF_WORK)/lef_pins.txt || \
	  { diff $(HANDOFF_WORK)/lef_pins_reference.txt $(HANDOFF_WORK)/lef_pins.txt | head; \
	    echo "error: the LEF pins of $(COMPARE_LEF) differ from release 1.1's"; exit 1; }
	@echo "lef-pins: $$(grep -c '^  PIN ' $(HANDOFF_WORK)/lef_pins.txt) pins, equal to release 1.1's"

# The comparison must fail on the LEF with one pin shape moved
test-lef-pins: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(HANDOFF_CASES)
	@sed '0,/RECT /s/RECT \([0-9.]*\) /RECT 0.0 /' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_CASES)/moved_pin.lef
	@if $(MAKE) --no-print-directory compare-lef-pins COMPARE_LEF=$(HANDOFF_CASES)/moved_pin.lef > /dev/null 2>&1; then \
	  echo "error: the LEF pin comparison passed a moved pin"; exit 1; fi
	@echo "lef-pins failed on a LEF with a moved pin, as it must"

lef-pins-reference:
	@test -f "$(REFERENCE_LEF)" || { echo "error: give REFERENCE_LEF, release 1.1's hand-off LEF"; exit 1; }
	@{ echo "# PIN blocks of release 1.1's hand-off LEF, generated by make lef-pins-reference (flow/handoff.mk)"; \
	  $(call lef_pins,$(REFERENCE_LEF)); } > $(LEF_PINS_REFERENCE)
