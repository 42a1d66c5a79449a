# Release 1.3's base databases against the digests of make signoff 7, run alone with
# make -f scripts/digests.mk base-digests BASE_BUILD=folder. The mended RTL of release 1.5 changed every
# base database, so make signoff no longer runs it; it holds for builds of commit 37361b3 and earlier.

BUILD ?= build
TOP ?= bahia_roc
BASE_BUILD ?= $(BUILD)
BASE_DIGESTS ?= runs/base_digests.txt
DIGEST_CASES ?= $(BUILD)/digests-bad

.PHONY: base-digests base-digests-bad

base-digests:
	python3 scripts/check_digests.py --build $(BASE_BUILD) --list $(BASE_DIGESTS)

# A base build with one logic cell of the frozen chip moved by one site, and one without the metal-only
# change. Each must fail on its own files, not on a list or folder that could not be read.
base-digests-bad:
	rm -rf $(DIGEST_CASES)
	mkdir -p $(DIGEST_CASES)/moved/final $(DIGEST_CASES)/no_metal
	for stage in synth late metal; do ln -s $(abspath $(BASE_BUILD))/$$stage $(DIGEST_CASES)/moved/$$stage; done
	awk -f tests/cases/component_moved.awk $(BASE_BUILD)/final/$(TOP).def > $(DIGEST_CASES)/moved/final/$(TOP).def
	status=0; python3 scripts/check_digests.py --build $(DIGEST_CASES)/moved --list $(BASE_DIGESTS) \
	    > $(DIGEST_CASES)/moved.log || status=$$?; cat $(DIGEST_CASES)/moved.log; test $$status -eq 1
	grep -q '^base_digests: FAIL 1 differ and 0 missing of 6 files .*: final/$(TOP).def$$' $(DIGEST_CASES)/moved.log

	for stage in synth late final; do ln -s $(abspath $(BASE_BUILD))/$$stage $(DIGEST_CASES)/no_metal/$$stage; done
	status=0; python3 scripts/check_digests.py --build $(DIGEST_CASES)/no_metal --list $(BASE_DIGESTS) \
	    > $(DIGEST_CASES)/no_metal.log || status=$$?; cat $(DIGEST_CASES)/no_metal.log; test $$status -eq 1
	grep -q '^base_digests: FAIL 0 differ and 2 missing of 6 files .*: metal/synth/$(TOP).v, metal/final/$(TOP).def$$' \
	    $(DIGEST_CASES)/no_metal.log
