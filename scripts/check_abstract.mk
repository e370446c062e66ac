# Node acceptance of the hand-off views

ABSTRACT_DIR ?= build/handoff
ABSTRACT_OUT ?= $(or $(SCRIPTS_OUT),build/scripts)/check_abstract
ABSTRACT_THREADS ?= 4
ABSTRACT_CHECK = python3 scripts/check_abstract.py --threads $(ABSTRACT_THREADS) --flow-home $(FLOW_HOME)

.PHONY: check-abstract test-check-abstract

check-abstract:
	$(ABSTRACT_CHECK) --views $(ABSTRACT_DIR) --out $(ABSTRACT_OUT)

# Bad case: views derived from the good ones with one pin moved off its edge, one clock-to-output arc made
# slower, and one hold arc raised so that the node's hold slack stays positive but below the block's OCV share.
# The check must fail on exactly the listed items beyond those that the good views fail themselves.
ABSTRACT_CASE := $(ABSTRACT_OUT)/cases/abstract_bad

test-check-abstract:
	@if [ ! -f $(ABSTRACT_OUT)/results.txt ] || \
	    [ -n "$$(find -L $(ABSTRACT_DIR) scripts/check_abstract* -newer $(ABSTRACT_OUT)/results.txt)" ]; then \
	  echo "test-check-abstract: checking the good views first"; \
	  $(ABSTRACT_CHECK) --views $(ABSTRACT_DIR) --out $(ABSTRACT_OUT) || true; \
	fi
	@test -f $(ABSTRACT_OUT)/results.txt || { echo "error: no results of the good views in $(ABSTRACT_OUT)"; exit 1; }
	python3 tests/cases/abstract_bad/make_bad.py --views $(ABSTRACT_DIR) --out $(ABSTRACT_CASE)/views \
	  --good-results $(ABSTRACT_OUT)/results.txt
	@if $(ABSTRACT_CHECK) --views $(ABSTRACT_CASE)/views --out $(ABSTRACT_CASE)/check; then \
	  echo "error: the abstract check passed the bad case"; exit 1; \
	fi; \
	test -f $(ABSTRACT_CASE)/check/results.txt || { echo "error: the check on the bad case wrote no results"; exit 1; }; \
	good=$$(awk '$$1 == "FAIL" && $$2 != "verdict" { print $$2 }' $(ABSTRACT_OUT)/results.txt | sort); \
	bad=$$(awk '$$1 == "FAIL" && $$2 != "verdict" { print $$2 }' $(ABSTRACT_CASE)/check/results.txt | sort); \
	masked=""; for item in $$good; do echo "$$bad" | grep -qxF "$$item" || masked="$$masked $$item"; done; \
	added=""; for item in $$bad; do echo "$$good" | grep -qxF "$$item" || added="$$added $$item"; done; \
	added=$$(echo $$added); \
	expected=$$(grep -v '^#' tests/cases/abstract_bad/failures.txt | sort | xargs); \
	if [ -n "$$masked" ]; then \
	  echo "error: items that fail on the good views passed on the bad case:" $$masked; exit 1; \
	fi; \
	if [ "$$added" != "$$expected" ]; then \
	  echo "error: the bad case failed on" $$added "instead of" $$expected; exit 1; \
	fi; \
	echo "check_abstract failed on the bad case's" $$(echo $$added | wc -w) "items ($$added), as it must"
