# roe_analyzer releases

# Release 2.0 is built by the flow from rtl/ and tb/, which hold the 1.1 and
# 1.2 changes. A later release that is a functional ECO on the 2.0 layout
# gets a block here, with its patches in eco/RELEASE/, and ECO_RELEASE picks
# it for the ECO rules. None is defined yet, so those rules are left out.
ECO_RELEASE ?=

ifneq ($(ECO_RELEASE),)
$(error ECO_RELEASE $(ECO_RELEASE) is not a release of this design, and no ECO release is defined yet)
endif

# The release 1.2 RTL, folded into rtl/, that release 2.0 must equal
RTL_1_2_COMMIT := d3be17a
RTL_FILES_1_2 := $(shell git show $(RTL_1_2_COMMIT):design.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")

# Release 1.2 from its release commit
# The tree of that commit is unpacked under build/ with a build folder of its
# own, and its make signoff rebuilds 1.0 and applies the 1.1 and 1.2 ECOs.
RELEASE_1_2_COMMIT := f572c90
RELEASE_1_2_DIR := build/release_1_2
RELEASE_1_2_TARGET ?= signoff

.PHONY: release-1.2
release-1.2:
	rm -rf $(RELEASE_1_2_DIR)
	mkdir -p $(RELEASE_1_2_DIR)
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_DIR)
	$(MAKE) -C $(RELEASE_1_2_DIR) --no-print-directory $(RELEASE_1_2_TARGET)
