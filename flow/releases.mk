# roe_analyzer releases

# The current release is built by the flow from rtl/ and tb/. A later release
# that is a functional ECO on its layout gets a block here, with its patches
# in eco/RELEASE/, and ECO_RELEASE picks it for the ECO rules. None is defined
# yet, so those rules are left out.
ECO_RELEASE ?=

ifneq ($(ECO_RELEASE),)
$(error ECO_RELEASE $(ECO_RELEASE) is not a release of this design, and no ECO release is defined yet)
endif

# The release 1.2 RTL that releases 2.0 and 2.1 equal. The repaired RTL of
# release 2.2 does not, so make eqcheck-1.2 is run at the 2.1 commit e6e2bad.
RTL_1_2_COMMIT := d3be17a
RTL_FILES_1_2 := $(shell git show $(RTL_1_2_COMMIT):design.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")

# Earlier releases, each rebuilt from its own commit
# The tree of the commit is unpacked under build/ with a build folder of its
# own, and its make signoff rebuilds and signs off that release. Release 1.2
# rebuilds 1.0 and applies the 1.1 and 1.2 ECOs. Release 2.0 rebuilds its
# layout from rtl/, and its own clock check fails on eight macro leads, so
# that make ends with an error.
RELEASE_1_2_COMMIT := f572c90
RELEASE_1_2_DIR := build/release_1_2
RELEASE_2_0_COMMIT := edc01f9
RELEASE_2_0_DIR := build/release_2_0
RELEASE_TARGET ?= signoff

define release_rule
.PHONY: release-$(1)
release-$(1):
	rm -rf $$(RELEASE_$(2)_DIR)
	mkdir -p $$(RELEASE_$(2)_DIR)
	git archive --format=tar $$(RELEASE_$(2)_COMMIT) | tar -x -C $$(RELEASE_$(2)_DIR)
	$$(MAKE) -C $$(RELEASE_$(2)_DIR) --no-print-directory $$(RELEASE_TARGET)
endef
$(eval $(call release_rule,1.2,1_2))
$(eval $(call release_rule,2.0,2_0))
