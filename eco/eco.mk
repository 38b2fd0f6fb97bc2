# ==========================================================================
# eco.mk
# Patched source copy of release 1.1
# ==========================================================================

# Included by the Makefile, or run alone as make -f eco/eco.mk. The copy
# takes the release 1.0 sources of this checkout, applies the LOWCONF patch
# and writes the test cases again with the patched model, which takes
# seconds, so no expected output travels in the patch.
ECO_SRC   ?= build/eco1/src
ECO_PATCH ?= eco/lowconf.patch
ECO_JOBS  ?= 4

ECO_TREES  := rtl model tb tests
ECO_INPUTS := $(ECO_PATCH) eco/eco.mk doc/spec.rst \
              $(shell find $(ECO_TREES) -type f -not -path '*/__pycache__/*' 2>/dev/null)

.PHONY: eco1_src eco1_selftest
eco1_src: $(ECO_SRC)/applied

# The copy is built beside its place and moved in only when complete, so a
# patch that does not apply leaves no half-patched tree. Fuzz 0 makes a hunk
# whose context changed fail instead of landing on other lines.
$(ECO_SRC)/applied: $(ECO_INPUTS)
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/doc
	cp -R $(ECO_TREES) $(ECO_SRC).new/
	cp doc/spec.rst $(ECO_SRC).new/doc/
	find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	@if patch -d $(ECO_SRC).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch \
	      -i $(abspath $(ECO_PATCH)) > $(ECO_SRC).new/patch.log 2>&1; then \
	  cat $(ECO_SRC).new/patch.log; \
	else \
	  cat $(ECO_SRC).new/patch.log; \
	  rm -rf $(ECO_SRC).new; \
	  echo "eco1_src: $(ECO_PATCH) does not apply to the release 1.0 sources"; \
	  exit 1; \
	fi
	cd $(ECO_SRC).new && python3 model/gen_cases.py --jobs $(ECO_JOBS) > gen_cases.log
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

# Model checks of the copy, its fresh cases included
eco1_selftest: $(ECO_SRC)/applied
	cd $(ECO_SRC) && python3 model/selftest.py
