# Node acceptance of the hand-off views

ABSTRACT_DIR ?= build/handoff
ABSTRACT_OUT ?= $(or $(SCRIPTS_OUT),build/scripts)/check_abstract
ABSTRACT_THREADS ?= 4
ABSTRACT_CHECK = python3 scripts/check_abstract.py --threads $(ABSTRACT_THREADS) --flow-home $(FLOW_HOME) \
  --lib-dir $(ABSTRACT_OUT)/lib

# The node runs clk at one grade's period with that grade's functional SDC, and each grade has its own folder
ABSTRACT_GRADES := spec fast
abstract_grade = --period $(if $(filter fast,$(1)),$(FAST_PERIOD_PS) --sdc $(DESIGN)_func_fast.sdc,$(SPEC_PERIOD_PS) --sdc $(DESIGN)_func.sdc)

.PHONY: check-abstract test-check-abstract $(addprefix check-abstract-,$(ABSTRACT_GRADES)) \
  $(addprefix test-check-abstract-,$(ABSTRACT_GRADES))

# Judge every grade, even after one has failed
check-abstract:
	@status=0; \
	for grade in $(ABSTRACT_GRADES); do $(MAKE) --no-print-directory check-abstract-$$grade || status=1; done; \
	for grade in $(ABSTRACT_GRADES); do \
	  echo "check-abstract: $$grade grade, $$(tail -1 $(ABSTRACT_OUT)/$$grade/results.txt 2>&1)"; \
	done; \
	exit $$status

$(addprefix check-abstract-,$(ABSTRACT_GRADES)): check-abstract-%:
	$(ABSTRACT_CHECK) $(call abstract_grade,$*) --views $(ABSTRACT_DIR) --out $(ABSTRACT_OUT)/$*

# Bad case: views derived from the good ones with one pin moved off its edge, one clock-to-output arc made
# slower, one hold arc raised so that the node's hold slack stays positive but below the block's OCV share, and
# the two grades' functional SDCs swapped.
# At each grade the check must fail on exactly the listed items beyond those that the good views fail themselves.
ABSTRACT_CASE := $(ABSTRACT_OUT)/cases/abstract_bad

test-check-abstract:
	@status=0; \
	for grade in $(ABSTRACT_GRADES); do $(MAKE) --no-print-directory test-check-abstract-$$grade || status=1; done; \
	exit $$status

$(addprefix test-check-abstract-,$(ABSTRACT_GRADES)): test-check-abstract-%:
	@if [ ! -f $(ABSTRACT_OUT)/$*/results.txt ] || \
	    [ -n "$$(find -L $(ABSTRACT_DIR) scripts/check_abstract* -newer $(ABSTRACT_OUT)/$*/results.txt)" ]; then \
	  echo "test-check-abstract: checking the good views first at the $* grade"; \
	  $(ABSTRACT_CHECK) $(call abstract_grade,$*) --views $(ABSTRACT_DIR) --out $(ABSTRACT_OUT)/$* || true; \
	fi
	@test -f $(ABSTRACT_OUT)/$*/results.txt || { echo "error: no results of the good views in $(ABSTRACT_OUT)/$*"; exit 1; }
	python3 tests/cases/abstract_bad/make_bad.py --views $(ABSTRACT_DIR) --out $(ABSTRACT_CASE)/$*/views \
	  --good-results $(ABSTRACT_OUT)/$*/results.txt
	@if $(ABSTRACT_CHECK) $(call abstract_grade,$*) --views $(ABSTRACT_CASE)/$*/views --out $(ABSTRACT_CASE)/$*/check; then \
	  echo "error: the abstract check passed the bad case at the $* grade"; exit 1; \
	fi; \
	test -f $(ABSTRACT_CASE)/$*/check/results.txt || { echo "error: the check on the bad case wrote no results"; exit 1; }; \
	good=$$(awk '$$1 == "FAIL" && $$2 != "verdict" { print $$2 }' $(ABSTRACT_OUT)/$*/results.txt | sort); \
	bad=$$(awk '$$1 == "FAIL" && $$2 != "verdict" { print $$2 }' $(ABSTRACT_CASE)/$*/check/results.txt | sort); \
	masked=""; for item in $$good; do echo "$$bad" | grep -qxF "$$item" || masked="$$masked $$item"; done; \
	added=""; for item in $$bad; do echo "$$good" | grep -qxF "$$item" || added="$$added $$item"; done; \
	added=$$(echo $$added); \
	expected=$$(grep -v '^#' tests/cases/abstract_bad/failures.txt | sort | xargs); \
	if [ -n "$$masked" ]; then \
	  echo "error: items that fail on the good views passed on the bad case at the $* grade:" $$masked; exit 1; \
	fi; \
	if [ "$$added" != "$$expected" ]; then \
	  echo "error: the bad case failed on" $$added "instead of" $$expected "at the $* grade"; exit 1; \
	fi; \
	echo "check_abstract failed on the bad case's" $$(echo $$added | wc -w) "items ($$added) at the $* grade, as it must"
