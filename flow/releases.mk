# roe_analyzer releases

# Each release after 1.0 is a functional ECO on the routed database of the
# release before it. Its sources are the frozen RTL and bench with the
# patches of every release up to it applied to a copy. ECO_RELEASE picks the
# release that these rules build and sign off; the default is the shipped one.
ECO_RELEASE ?= 1.2

ifeq ($(ECO_RELEASE),1.1)
ECO_DIR := build/eco
ECO_STEM := eco
ECO_VARIANT := eco
ECO_PATCH_RELEASES := 1.1
ECO_BASE_RELEASE := 1.0
ECO_BASE_DIR := build/flow
ECO_PREFIX := eco11_
ECO_SIGNOFF_CONFIG := signoff/roe_analyzer_eco.toml
else ifeq ($(ECO_RELEASE),1.2)
ECO_DIR := build/eco_1_2
ECO_STEM := eco_1_2
ECO_VARIANT := eco_1_2
ECO_PATCH_RELEASES := 1.1 1.2
ECO_BASE_RELEASE := 1.1
ECO_BASE_DIR := build/eco
ECO_PREFIX := eco12_
ECO_SIGNOFF_CONFIG := signoff/roe_analyzer_eco_1_2.toml
else
$(error ECO_RELEASE $(ECO_RELEASE) is not a release of this design, use 1.1 or 1.2)
endif

ECO_SIGNOFF_DIR := build/signoff/$(basename $(notdir $(ECO_SIGNOFF_CONFIG)))
