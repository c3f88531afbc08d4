# roe_analyzer releases

# Release 2.3 is a functional ECO on the routed release 2.2 database: rtl/
# holds its RTL, and its layout is the 2.2 layout with the window repair
# patched in (flow/eco.mk). The 2.2 database is rebuilt by the make of its
# own release commit, unpacked under build/, whose RTL differs from rtl/
# only by the window repair and whose flow is the flow of this tree. With
# ECO_RELEASE empty the ECO rules are left out, and the own checks and the
# views read the flow's own layout of rtl/; the sign-off configuration names
# the ECO layout either way.
ECO_RELEASE ?= 2.3

ifeq ($(ECO_RELEASE),2.3)
ECO_DIR := build/eco_2_3
ECO_STEM := eco_2_3
ECO_VARIANT := eco_2_3
ECO_PREFIX := eco23_
ECO_BASE_RELEASE := 2.2
ECO_BASE_COMMIT := 7aeb457
ECO_BASE_TREE := build/release_2_2
ECO_BASE_DIR := $(ECO_BASE_TREE)/build/flow
# the thread count of the release 2.2 run, at which its layout repeats
ECO_BASE_THREADS := 8
# The ECO layout is the shipped one: the sign-off, the views and the own
# checks read it, and the scan chains and the database before hold repair
# are those of the release 2.2 flow.
SHIPPED_LAYOUT := $(ECO_DIR)
SHIPPED_TARGET := eco-layout
SHIPPED_FLOW := $(ECO_BASE_DIR)
else ifneq ($(ECO_RELEASE),)
$(error ECO_RELEASE $(ECO_RELEASE) is not an ECO release of this design, use 2.3 or leave it empty)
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
