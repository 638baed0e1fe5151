# Felloe-EQ build

DESIGN := felloe_eq
BUILD := build/$(DESIGN)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
RTL_LIST ?= rtl/files.f

# Speed grades
# One layout serves both grades. It is closed at 1.5 GHz, and each grade's configuration signs it off.
GRADE := $(DESIGN)_1g5
GRADES := $(GRADE) $(DESIGN)
FUNC_SDC := constraints/$(GRADE).func.sdc
SHIFT_SDC := constraints/$(GRADE).shift.sdc
export DESIGN_TOP := $(DESIGN)
export PLATFORM_DIR
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC

# The included makefiles' stage hashes name the variables above when they are read, so these come first:
# a sub-make, which gets SHIFT_SDC from the environment, then hashes the same inputs as the top level.
include tools/tools.mk
include verify.mk

# Top-level parameters for sizing runs, such as SYNTH_PARAMETERS=LANES=12
SYNTH_PARAMETERS ?=
export SYNTH_PARAMETERS

# Sources named in the file list, taken from the repository root or the list's folder
RTL_NAMES := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)
RTL_SOURCES := $(foreach name,$(RTL_NAMES),$(firstword $(wildcard $(name) $(dir $(RTL_LIST))$(name)) $(name)))

.PHONY: all synth floorplan place image image-final check early cts route eco final views signoff signoff-quick route-check \
	hold-report equiv equiv-final ci clean hash-inputs hash-inputs-sub
.DELETE_ON_ERROR:
all: place

# Stage inputs, by content
# A stage reruns only when the hash of its inputs changes. The hash file is rewritten only then, so its date
# tells make when the stage is stale.
define stage_hash
STAGE_HASHES += $(BUILD)/$(1)
HASH_INPUTS_$(BUILD)/$(1) := $(2) : $(3)
$(BUILD)/$(1).hash: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
FORCE:

SYNTH_INPUTS := $(RTL_LIST) $(RTL_SOURCES) $(SYNTH_SCRIPT) $(FUNC_SDC) tools/tools.mk
FLOORPLAN_INPUTS := $(BUILD)/synth.v flow/floorplan.py flow/floorplan.tcl flow/load.tcl flow/settings.tcl \
	flow/macros.tcl flow/pins.tcl flow/pin_order.csv flow/pdn.tcl flow/scan_common.tcl flow/scan_swap.tcl $(FUNC_SDC)
PLACE_INPUTS := $(BUILD)/floorplan.odb flow/place.tcl flow/load.tcl flow/settings.tcl flow/flavors.tcl flow/scan_common.tcl \
	flow/scan_stitch.tcl $(FUNC_SDC)

CTS_INPUTS := $(BUILD)/place.odb flow/cts.tcl flow/corners.tcl flow/settings.tcl flow/flavors.tcl flow/repair.tcl \
	flow/reports.tcl flow/scan_common.tcl flow/scan_order.tcl $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_INPUTS := $(BUILD)/cts.odb flow/route.tcl flow/corners.tcl flow/settings.tcl flow/flavors.tcl flow/repair.tcl \
	flow/reports.tcl flow/checks.tcl $(ROUTED_REPAIR_HOOK) $(FUNC_SDC) $(SHIFT_SDC)
ECO_INPUTS := $(BUILD)/route.odb flow/eco.tcl flow/corners.tcl flow/settings.tcl flow/flavors.tcl flow/repair.tcl \
	flow/reports.tcl flow/checks.tcl $(ROUTED_REPAIR_HOOK) $(FUNC_SDC) $(SHIFT_SDC)
FINAL_INPUTS := $(BUILD)/eco.odb flow/final.tcl flow/corners.tcl flow/settings.tcl flow/reports.tcl $(FUNC_SDC) \
	$(SHIFT_SDC)

$(eval $(call stage_hash,synth,$(SYNTH_INPUTS),$(strip $(SYNTH_RUN) $(SYNTH_PARAMETERS))))
$(eval $(call stage_hash,floorplan,$(FLOORPLAN_INPUTS),$(PNR_RUN),$(BUILD)/synth.v))
$(eval $(call stage_hash,place,$(PLACE_INPUTS),$(PNR_RUN),$(BUILD)/floorplan.odb))
$(eval $(call stage_hash,cts,$(CTS_INPUTS),$(PNR_RUN),$(BUILD)/place.odb))
$(eval $(call stage_hash,route,$(ROUTE_INPUTS),$(PNR_RUN),$(BUILD)/cts.odb))
$(eval $(call stage_hash,eco,$(ECO_INPUTS),$(PNR_RUN),$(BUILD)/route.odb))
$(eval $(call stage_hash,final,$(FINAL_INPUTS),$(PNR_RUN) $(KLAYOUT),$(BUILD)/eco.odb))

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

# Picture of the routed layout, power nets hidden
image-final: doc/images/$(DESIGN)_routed.png
doc/images/$(DESIGN)_routed.png: $(BUILD)/final.gds flow/image.tcl
	mkdir -p $(@D)
	IMAGE_DEF=$(BUILD)/final.def IMAGE_FILE=$(BUILD)/final_full.png QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init flow/image.tcl > $(BUILD)/logs/image_final.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/image_final.log; exit 1; }
	convert $(BUILD)/final_full.png -resize 900x -colors 32 $@

# Floorplan and scan targets on the placed design
check: $(BUILD)/place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place.def --settings flow/settings.tcl \
		--pins flow/pin_order.csv --floorplan $(BUILD)/floorplan.json

# Constraints and taps before routing
early: $(BUILD)/place.odb
	signoff run signoff/$(GRADE).toml --early $(BUILD)/place.def

# Equivalence of the synthesized netlist with the RTL
equiv: $(BUILD)/synth.v
	$(EQUIV_RUN) $(BUILD) $(RTL_LIST) $(PLATFORM_DIR)

# Equivalence of the routed netlist with the RTL, scan held off
equiv-final: $(BUILD)/final.gds
	$(EQUIV_FINAL_RUN) $(BUILD) $(RTL_LIST) $(PLATFORM_DIR)

# Clock trees, then setup and hold repair at both corners
cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(PNR_RUN) -log $(BUILD)/logs/cts.log flow/cts.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/cts.log; exit 1; }
	grep -E "^(cts|cts_tree):" $(BUILD)/logs/cts.log | grep -v " on .*from its driver"

# Global and detailed routing, fill and extracted timing
route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/route.hash
	$(PNR_RUN) -log $(BUILD)/logs/route.log flow/route.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/route.log; exit 1; }
	grep -E "^(route|groute|groute_repaired):" $(BUILD)/logs/route.log

# Hold repair report on a routed database: hold buffers by end pin, scan links by clock branch, terms of the
# hold check at FF
HOLD_REPORT_DB ?= final
HOLD_REPORT_DIR ?= $(BUILD)/reports/hold
hold-report:
	mkdir -p $(BUILD)/logs
	HOLD_REPORT_DB=$(HOLD_REPORT_DB) HOLD_REPORT_DIR=$(HOLD_REPORT_DIR) $(PNR_RUN) -log $(BUILD)/logs/hold_report.log \
		flow/hold_report.tcl > /dev/null || { tail -20 $(BUILD)/logs/hold_report.log; exit 1; }
	cat $(HOLD_REPORT_DIR)/hold_report.txt

# Gate on the routed design as delivered: the reports of the ECO stage, which repairs the last violations
# of the routed database and is the database that the final stage writes out
route-check: $(BUILD)/eco.odb
	python3 flow/check_route.py --reports $(BUILD)/reports --log $(BUILD)/logs/eco.log \
		--pending signoff/pending --design $(DESIGN) --stage eco

# Repair of the last violations on the routed database, on extracted wires
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/eco.hash
	$(PNR_RUN) -log $(BUILD)/logs/eco.log flow/eco.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/eco.log; exit 1; }
	grep -E "^(eco|eco_before):" $(BUILD)/logs/eco.log

# Final database, netlist, parasitics and the merged GDS
# KLayout finds the LEFs of its technology file from the DEF's folder, so the file is written for this build.
CELL_GDS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
final: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.hash
	$(PNR_RUN) -log $(BUILD)/logs/final.log flow/final.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/final.log; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --reference-dir $(BUILD) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/final.new.gds \
		-rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	mv $(BUILD)/final.new.gds $@
	grep -E "ERROR|WARNING" $(BUILD)/logs/gds.log || true

# Views for the parent: abstract, netlist, Liberty and parasitics at three corners, constraints of both modes,
# pin order and scan chains, then read back as the parent reads them
# Each corner is extracted and modelled in a session of its own, the model from constraints without the port drivers.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_SCRIPTS := flow/views.tcl flow/views_block.tcl flow/views_sdc.tcl flow/views_readback.tcl flow/views_pins.py \
	flow/views_scan.py flow/views_spares.py flow/views_readback.py
SPARE_COUNT := $(shell sed -n 's/^set spare_count //p' flow/settings.tcl)
views: $(BUILD)/final.gds $(VIEW_SCRIPTS)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(BUILD)/logs
	grep -v "^set_driving_cell" $(FUNC_SDC) > $(BUILD)/views_func.sdc
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_SDC=$(BUILD)/views_func.sdc $(PNR_RUN) -log $(BUILD)/logs/views_$$corner.log \
			flow/views.tcl > /dev/null || { tail -20 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	$(PNR_RUN) -log $(BUILD)/logs/views_block.log flow/views_block.tcl > /dev/null \
		|| { tail -20 $(BUILD)/logs/views_block.log; exit 1; }
	for grade in $(GRADES); do \
		for mode in func shift; do \
			VIEW_GRADE=$$grade VIEW_MODE=$$mode VIEW_SDC=constraints/$$grade.$$mode.sdc $(PNR_RUN) \
				-log $(BUILD)/logs/views_sdc_$$grade.$$mode.log flow/views_sdc.tcl > /dev/null \
				|| { tail -20 $(BUILD)/logs/views_sdc_$$grade.$$mode.log; exit 1; }; \
		done; \
	done
	grep -h "^views:" $(foreach corner,$(VIEW_CORNERS),$(BUILD)/logs/views_$(corner).log) \
		$(BUILD)/logs/views_block.log $(foreach grade,$(GRADES),$(BUILD)/logs/views_sdc_$(grade).*.log)
	cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds
	python3 flow/views_pins.py --lef $(VIEWS)/$(DESIGN).lef --out $(VIEWS)/$(DESIGN).pins.csv
	python3 flow/views_spares.py --def $(BUILD)/final.def --count $(SPARE_COUNT) --out $(VIEWS)/$(DESIGN).spares.csv
	python3 flow/views_scan.py --netlist $(VIEWS)/$(DESIGN).v --chains $(BUILD)/scan_chains.txt \
		--out $(VIEWS)/$(DESIGN).scan.csv
	python3 scripts/check_pin_order.py --lef $(VIEWS)/$(DESIGN).lef --def $(BUILD)/final.def \
		> $(BUILD)/logs/views_pin_order.log || { cat $(BUILD)/logs/views_pin_order.log; exit 1; }
	cat $(BUILD)/logs/views_pin_order.log
	python3 flow/views_readback.py --views $(VIEWS) --openroad $(OPENROAD) --log-dir $(BUILD)/logs \
		--summary $(VIEWS)/$(DESIGN).readback.log
	ls -l $(VIEWS)

# Sign-off on the final DEF and GDS, and a quick timing look between layouts
# Options for the whole run, such as SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
# The layout's own grade is signed off first, then the own checks run, then the 1.35 GHz grade.
signoff: $(BUILD)/final.gds
	signoff run signoff/$(GRADE).toml $(SIGNOFF_ARGS); echo $$? > $(BUILD)/signoff.status
	$(MAKE) own-checks; echo $$? >> $(BUILD)/signoff.status
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS); echo $$? >> $(BUILD)/signoff.status
	! grep -qv '^0$$' $(BUILD)/signoff.status
SIGNOFF_QUICK_OUT ?= build/signoff/$(GRADE)-quick
signoff-quick: $(BUILD)/final.gds
	signoff run signoff/$(GRADE).toml --only slack,electrical --out $(SIGNOFF_QUICK_OUT)

# Continuous integration
# Each step is NAME=COMMAND; other makefiles' steps can be added to CI_STEPS. The checks of the sources run in
# one lane beside the flow's lane, and the checks of the placed design in a third lane once it is placed.
CI_STEPS += "place=$(MAKE) place" "check=$(MAKE) check" "cts=$(MAKE) cts" \
	"route=$(MAKE) route" "route-check=$(MAKE) route-check" "equiv-final=$(MAKE) equiv-final"
ci:
	bash scripts/ci_steps.sh $(CI_PRE) -- $(CI_STEPS) $(CI_POST) -- $(CI_PLACED)

clean:
	rm -rf $(BUILD)

# Each stage hash's inputs and command as the makefiles read them; scripts/check_stage_hashes.sh compares
# them at the top level and in a sub-make, which gets the exported variables from its environment.
hash-inputs:
	$(foreach hash,$(STAGE_HASHES),$(info $(hash): $(HASH_INPUTS_$(hash))))@:
hash-inputs-sub:
	@$(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) hash-inputs
