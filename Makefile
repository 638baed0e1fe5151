# Felloe-EQ build

DESIGN := felloe_eq
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
include tools/tools.mk

RTL_LIST ?= rtl/files.f
FUNC_SDC := constraints/$(DESIGN).func.sdc
SHIFT_SDC := constraints/$(DESIGN).shift.sdc
export DESIGN_TOP := $(DESIGN)
export PLATFORM_DIR
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(FUNC_SDC)

# Top-level parameters for sizing runs, such as SYNTH_PARAMETERS=LANES=12
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS

# Sources named in the file list, taken from the repository root or the list's folder
RTL_NAMES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
RTL_SOURCES := $(foreach name,$(RTL_NAMES),$(firstword $(wildcard $(name) $(dir $(RTL_LIST))$(name)) $(name)))

.PHONY: all synth floorplan place image check early cts route equiv ci clean
.DELETE_ON_ERROR:
all: place

# Stage inputs, by content
# A stage reruns only when the hash of its inputs changes. The hash file is rewritten only then, so its date
# tells make when the stage is stale.
define stage_hash
$(BUILD)/$(1).hash: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
FORCE:

SYNTH_INPUTS := $(RTL_LIST) $(RTL_SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) tools/tools.mk
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.py flow/floorplan.tcl flow/load.tcl flow/settings.tcl \
	flow/macros.tcl flow/pins.tcl flow/pin_order.csv flow/pdn.tcl flow/scan_common.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/place.tcl flow/load.tcl flow/settings.tcl flow/scan_common.tcl \
	flow/scan_stitch.tcl $(FUNC_SDC)

$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(strip $(SYNTH_RUN) $(SYNTH_PARAMETERS))))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(PNR_RUN),$(BUILD)/synth.v))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(PNR_RUN),$(BUILD)/floorplan.odb))

# Synthesis
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/synth.hash
	@test -f $(RTL_LIST) || { echo "synth: no file list $(RTL_LIST)"; exit 1; }
	mkdir -p $(BUILD)/logs
	SYNTH_DIR=$(BUILD) RTL_FILE_LIST=$(RTL_LIST) $(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	python3 flow/netlist_report.py $@ | tee $(BUILD)/synth_summary.txt

# Floorplan, pins, taps, grid and scan flops
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	python3 flow/floorplan.py $(BUILD)/synth.v $(PLATFORM_DIR) $(BUILD)/floorplan_size.tcl $(BUILD)/floorplan.json
	$(PNR_RUN) -log $(BUILD)/logs/floorplan.log flow/floorplan.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }
	grep -E "^(macros|pins|scan):" $(BUILD)/logs/floorplan.log

# Global placement, scan stitching, repair and detailed placement
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/place.hash
	$(PNR_RUN) -log $(BUILD)/logs/place.log flow/place.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/place.log; exit 1; }
	grep -E "^(scan|place):" $(BUILD)/logs/place.log

# Picture of the placed layout
# The picture is drawn at 0.25 um a pixel, the coarsest at which cells still show, and then scaled down.
image: doc/images/$(DESIGN)_placed.png
doc/images/$(DESIGN)_placed.png: $(BUILD)/place.odb flow/image.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/place.def IMAGE_FILE=$(BUILD)/place_full.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/image.tcl > $(BUILD)/logs/image.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/image.log; exit 1; }
	convert $(BUILD)/place_full.png -resize 900x -colors 32 $@

# Floorplan and scan targets on the placed design
check: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --settings flow/settings.tcl \
		--pins flow/pin_order.csv --floorplan $(BUILD)/floorplan.json

# Constraints and taps before routing
early: $(BUILD)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place.def

# Equivalence of the synthesized netlist with the RTL
equiv: $(BUILD)/synth.v
	$(EQUIV_RUN) $(BUILD) $(RTL_LIST) $(PLATFORM_DIR)

# Later stages
cts route:
	@echo "$@: not part of the flow yet"; exit 1

# Continuous integration
# Each step is NAME=COMMAND; other makefiles' steps can be added to CI_STEPS.
CI_STEPS += "place=$(MAKE) place" "check=$(MAKE) check" "early=$(MAKE) early"
ci:
	bash scripts/ci_steps.sh $(CI_STEPS)

clean:
	rm -rf $(BUILD)
