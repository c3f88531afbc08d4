# roe_analyzer functional ECOs

ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(foreach release,$(ECO_PATCH_RELEASES),$(sort $(wildcard eco/$(release)/*.patch)))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_BENCH_FILES := $(sort $(wildcard tb/*.sv))
ECO_RESULTS := $(FLOW_DIR)/orfs/results/asap7/roe_analyzer/$(ECO_VARIANT)
ECO_BASE_NAME := $(subst .,_,$(ECO_BASE_RELEASE))_final

# the shipped layout and its sign-off
OWN_LAYOUT := $(ECO_DIR)/final.def
OWN_NETLIST := $(ECO_DIR)/final.v
OWN_SIGNOFF_DIR := $(ECO_SIGNOFF_DIR)
SCAN_LAYOUT := $(ECO_DIR)/final.odb

.PHONY: eco-sources eco-synth eco-patch eco-patch-bad-input eco-layout eco-lanes signoff-eco signoff-eco-function
eco-sources: $(ECO_DESIGN)
eco-synth: $(ECO_DIR)/synth.v
eco-patch: $(ECO_DIR)/patch.tcl
eco-layout: $(ECO_DIR)/final.gds

$(FLOW_INPUTS)/$(ECO_STEM)_sources.sha256: $(RTL_FILES) $(ECO_BENCH_FILES) $(wildcard models/*/*.sv) design.json $(ECO_PATCHES) \
  scripts/eco_design.py
$(FLOW_INPUTS)/$(ECO_STEM)_synth.sha256: $(ECO_DESIGN) $(ECO_RTL_FILES) constraints/roe_analyzer_func.sdc tools/synth.tcl
$(FLOW_INPUTS)/$(ECO_STEM)_patch.sha256: $(ECO_BASE_DIR)/final.gds $(ECO_BASE_DIR)/final.v $(ECO_DIR)/synth.v scripts/eco_patch.py
$(FLOW_INPUTS)/$(ECO_STEM)_layout.sha256: $(ECO_BASE_DIR)/final.gds $(ECO_BASE_DIR)/final.odb $(ECO_DIR)/patch.tcl \
  flow/functional_eco.tcl $(ECO_SCRIPTS) $(FINAL_SCRIPTS)

# The layout of the release before is built by the same rules, as a make of
# its own, which reruns nothing when its inputs are unchanged.
ifneq ($(ECO_BASE_RELEASE),1.0)
$(ECO_BASE_DIR)/final.gds $(ECO_BASE_DIR)/final.def $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.v $(ECO_BASE_DIR)/synth.v &: FLOW_FORCE
	$(MAKE) --no-print-directory ECO_RELEASE=$(ECO_BASE_RELEASE) eco-layout eco-synth
endif

# copy the sources and apply the patches of every release up to this one
$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(FLOW_INPUTS)/$(ECO_STEM)_sources.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb models $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design design.json --source $(ECO_SOURCE) --output $(ECO_DESIGN)

# Compare the resynthesized netlist with the layout's of the release
# before, register by register, and write the cells to add and remove. Scan pins and outputs
# exist only in the layout and are held or left out.
ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(sort $(foreach flavor,LVT RVT SLVT,$(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(ECO_LIB_DIR)/$(macro).lib)

$(ECO_DIR)/patch.tcl $(ECO_DIR)/patch.txt &: $(FLOW_INPUTS)/$(ECO_STEM)_patch.sha256
	python3 scripts/eco_patch.py --frozen $(ECO_BASE_DIR)/final.v --synth $(ECO_DIR)/synth.v --liberty $(ECO_LIBERTY) \
	  --hold scan_en=0 scan_mode=0 --skip-port 'scan_out*' --prefix $(ECO_PREFIX) \
	  --tcl $(ECO_DIR)/patch.tcl.new --report $(ECO_DIR)/patch.txt
	mv $(ECO_DIR)/patch.tcl.new $(ECO_DIR)/patch.tcl

# The layout of the release before against its own synthesized netlist
# must be refused, since nothing differs, and so must a patch with its last
# pin move left out, which the simulation of the patched netlist catches.
eco-patch-bad-input: $(ECO_DIR)/patch.tcl
	@if python3 scripts/eco_patch.py --frozen $(ECO_BASE_DIR)/final.v --synth $(ECO_BASE_DIR)/synth.v --liberty $(ECO_LIBERTY) \
	    --hold scan_en=0 scan_mode=0 --skip-port 'scan_out*' --prefix $(ECO_PREFIX) \
	    --tcl $(ECO_DIR)/bad_input_patch.tcl --report $(ECO_DIR)/bad_input_patch.txt > $(ECO_DIR)/bad_input_patch.log 2>&1; then \
	  echo "eco-patch-bad-input: FAIL, a patch was written for two netlists of one RTL"; exit 1; fi
	@grep "FAIL" $(ECO_DIR)/bad_input_patch.log
	@echo "eco-patch-bad-input: PASS, the $(ECO_BASE_RELEASE) synthesized netlist gave no patch for the $(ECO_BASE_RELEASE) layout"
	@if python3 scripts/eco_patch.py --frozen $(ECO_BASE_DIR)/final.v --synth $(ECO_DIR)/synth.v --liberty $(ECO_LIBERTY) \
	    --hold scan_en=0 scan_mode=0 --skip-port 'scan_out*' --prefix $(ECO_PREFIX) --drop-last-move \
	    --tcl $(ECO_DIR)/bad_input_patch.tcl --report $(ECO_DIR)/bad_input_patch.txt > $(ECO_DIR)/bad_input_patch.log 2>&1; then \
	  echo "eco-patch-bad-input: FAIL, a patch without its last pin move passed the simulation"; exit 1; fi
	@grep "FAIL" $(ECO_DIR)/bad_input_patch.log
	@echo "eco-patch-bad-input: PASS, the patch without its last pin move was refused"

# the patched sources at 4 and 8 power lanes
eco-lanes: eco-sources
	$(MAKE) --no-print-directory lanes LANES_SOURCES=$(ECO_SOURCE) LANES_DIR=build/lanes_$(ECO_STEM)

# sign-off of the ECO layout
signoff-eco: eco-layout
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(FLOW_THREADS) --out $(ECO_SIGNOFF_DIR)

# checks of the patched sources alone
signoff-eco-function: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/$(ECO_STEM)_function

include tools/eco.mk
