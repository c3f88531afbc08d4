# roe_analyzer functional ECO: the RTL of rtl/ on the routed database of the
# release before (flow/releases.mk names both)

ECO_RESULTS := $(FLOW_DIR)/orfs/results/asap7/roe_analyzer/$(ECO_VARIANT)
ECO_BASE_NAME := $(subst .,_,$(ECO_BASE_RELEASE))_final
# The patch source: rtl/ with the patches of eco/RELEASE/, which write the
# changed logic as a choice after the nets of the release before, and its
# synthesis, whose register names the patch pairs with the layout's. The
# sign-off and the equivalence proofs compare the layout with rtl/ itself.
ECO_SOURCE := $(ECO_DIR)/source
ECO_SOURCE_PATCHES := $(sort $(wildcard eco/$(ECO_RELEASE)/*.patch))
ECO_SOURCE_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_SYNTH := $(ECO_DIR)/source.v
ECO_BASE_FILES := $(addprefix $(ECO_BASE_DIR)/,final.gds final.def final.odb final.v synth.v route.sdc place.def \
  place.odb scan_chains.txt)

.PHONY: eco-base eco-source eco-patch eco-patch-bad-input eco-layout
eco-base: $(ECO_BASE_DIR)/final.gds
eco-source: $(ECO_SYNTH)
eco-patch: $(ECO_DIR)/patch.tcl
eco-layout: $(ECO_DIR)/final.gds

$(FLOW_INPUTS)/$(ECO_STEM)_source.sha256: $(RTL_FILES) $(ECO_SOURCE_PATCHES)
$(FLOW_INPUTS)/$(ECO_STEM)_synth.sha256: $(ECO_SOURCE_FILES) constraints/roe_analyzer_func.sdc tools/synth.tcl
$(FLOW_INPUTS)/$(ECO_STEM)_patch.sha256: $(ECO_BASE_DIR)/final.v $(ECO_SYNTH) scripts/eco_patch.py
$(FLOW_INPUTS)/$(ECO_STEM)_layout.sha256: $(ECO_BASE_DIR)/final.gds $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/route.sdc \
  $(ECO_DIR)/patch.tcl flow/functional_eco.tcl $(ECO_SCRIPTS) $(FINAL_SCRIPTS)

# The database of the release before, built to GDS by the make of its own
# commit in a tree of its own, at the thread count of its release run. The
# stages of that make rerun only when their inputs' content changes, so a
# tree that was built before reruns nothing. Variables of this make are not
# passed on, and git reads this checkout's history there.
$(ECO_BASE_FILES) &: FLOW_FORCE
	@mkdir -p $(ECO_BASE_TREE)
	git archive --format=tar $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_TREE)
	MAKEFLAGS= GIT_DIR=$(shell git rev-parse --absolute-git-dir) $(MAKE) -C $(ECO_BASE_TREE) --no-print-directory FLOW_THREADS=$(ECO_BASE_THREADS) final
	@echo "eco: release $(ECO_BASE_RELEASE) layout of $(ECO_BASE_COMMIT), DEF sha256 $$(sha256sum $(ECO_BASE_DIR)/final.def | cut -c 1-12)"

# copy rtl/ and apply the patches
$(ECO_SOURCE_FILES) &: $(FLOW_INPUTS)/$(ECO_STEM)_source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl $(ECO_SOURCE)/
	@for patch in $(ECO_SOURCE_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done

# Compare the synthesized netlist with the layout's of the release before,
# register by register, and write the cells to add and remove. Scan pins and
# outputs exist only in the layout and are held or left out.
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(sort $(foreach flavor,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(ECO_LIB_DIR)/$(macro).lib)
ECO_PATCH_ARGS = --liberty $(ECO_LIBERTY) --hold scan_en=0 scan_mode=0 --skip-port 'scan_out*' --prefix $(ECO_PREFIX)

$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt &: $(FLOW_INPUTS)/$(ECO_STEM)_patch.sha256
	@mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --frozen $(ECO_BASE_DIR)/final.v --synth $(ECO_SYNTH) $(ECO_PATCH_ARGS) \
	  --tcl $(ECO_DIR)/patch.tcl.new --report $(ECO_DIR)/patch.txt > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	@grep -v "^eco_patch: \(added\|removed\|reconnected\) " $(ECO_DIR)/patch.log
	mv $(ECO_DIR)/patch.tcl.new $(ECO_DIR)/patch.tcl

# Each bad input must be refused for its own reason: the layout of the
# release before against its own synthesized netlist, since nothing differs;
# the patch with its last pin move left out, which the simulation of the
# patched netlist catches; and a layout whose first copy of a clock gate has
# its enable on scan_en, held at 0, where its gate's enable is a register's.
ECO_BAD := $(ECO_DIR)/bad_input
# bad input, its netlist, changed netlist, extra option, and what the refusal says
define eco_patch_refused
	@if python3 scripts/eco_patch.py --frozen $(2) --synth $(3) $(ECO_PATCH_ARGS) $(4) \
	    --tcl $(ECO_BAD)/$(1).tcl --report $(ECO_BAD)/$(1).txt > $(ECO_BAD)/$(1).log 2>&1; then \
	  echo "eco-patch-bad-input: FAIL, $(1) passed"; exit 1; fi
	@grep "FAIL" $(ECO_BAD)/$(1).log
	@grep -q "FAIL $(5)" $(ECO_BAD)/$(1).log || { echo "eco-patch-bad-input: FAIL, $(1) refused for another reason"; exit 1; }
	@echo "eco-patch-bad-input: PASS, $(1) refused"
endef

eco-patch-bad-input: $(ECO_DIR)/patch.tcl
	@mkdir -p $(ECO_BAD)
	$(call eco_patch_refused,same,$(ECO_BASE_DIR)/final.v,$(ECO_BASE_DIR)/synth.v,,no sink differs)
	$(call eco_patch_refused,dropped,$(ECO_BASE_DIR)/final.v,$(ECO_SYNTH),--drop-last-move,the patched layout netlist differs)
	@awk '/^ *ICG[^ ]* .*_copy1 / && !done { copy = 1 } copy && /\.ENA\(/ { sub(/\.ENA\([^)]*\)/, ".ENA(scan_en)"); copy = 0; done = 1 } \
	  { print } END { if (!done) exit 1 }' $(ECO_BASE_DIR)/final.v > $(ECO_BAD)/copy_enable.v \
	  || { echo "eco-patch-bad-input: FAIL, no copy of a clock gate to break"; exit 1; }
	$(call eco_patch_refused,copy_enable,$(ECO_BAD)/copy_enable.v,$(ECO_SYNTH),,clock gate copy)

include tools/eco.mk
