# FREEZE ECO on the routed database of release 1.2
# The frozen design's sources stay as they are. A copy takes the patch, is synthesized, and its logic
# difference from the routed netlist is laid into the routed database.

ECO_DESIGN := $(DESIGN)_eco
ECO_BUILD := build/$(ECO_DESIGN)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/freeze.patch
BASE_SOURCES := $(shell find rtl tb model tests/cases -type f | sort) design.json

.PHONY: freeze-src freeze-synth freeze-diff freeze-layout freeze-final freeze-bench freeze-equiv freeze-route-check \
	freeze-views freeze-own-checks freeze-signoff freeze-mutants

# The ECO's own checks reuse the base rules with BUILD set to the ECO's folder, so its rules stand only for
# the base build.
ifneq ($(BUILD),$(ECO_BUILD))

# Stage inputs of the ECO, by content
define eco_hash
STAGE_HASHES += $(ECO_BUILD)/$(1)
HASH_INPUTS_$(ECO_BUILD)/$(1) := $(2) : $(3)
$(ECO_BUILD)/$(1).hash: FORCE | $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "freeze $(1): inputs changed"; fi
endef

$(eval $(call eco_hash,src,$(BASE_SOURCES) $(ECO_PATCH) eco/eco.mk,))
$(eval $(call eco_hash,synth,$(ECO_SRC)/.done $(SYNTH_SCRIPT) $(FUNC_SDC) tools/tools.mk,$(SYNTH_RUN),$(ECO_SRC)/.done))
FREEZE_DIFF_ARGS := --hold scan_en=0 --skip-port 'scan_out.*'
$(eval $(call eco_hash,diff,$(ECO_BUILD)/synth.v $(BUILD)/final.v eco/logic_diff.py,$(FREEZE_DIFF_ARGS),$(ECO_BUILD)/synth.v $(BUILD)/final.gds))
$(eval $(call eco_hash,layout,$(ECO_BUILD)/freeze_patch.tcl $(BUILD)/final.odb $(BUILD)/scan_chains.txt \
	eco/freeze_eco.tcl flow/corners.tcl flow/settings.tcl flow/flavors.tcl flow/repair.tcl flow/reports.tcl \
	flow/checks.tcl flow/scan_common.tcl $(ROUTED_REPAIR_HOOK) $(FUNC_SDC) $(SHIFT_SDC),$(PNR_RUN),$(ECO_BUILD)/freeze_patch.tcl))
$(eval $(call eco_hash,final,$(ECO_BUILD)/freeze.odb eco/freeze_final.tcl flow/corners.tcl flow/settings.tcl \
	flow/reports.tcl $(FUNC_SDC) $(SHIFT_SDC),$(PNR_RUN) $(KLAYOUT),$(ECO_BUILD)/freeze.odb))

# Patched copy of the sources, with its own vectors
# The copy's file lists, design description and vector path name the copy, and the patch applies on top.
freeze-src: $(ECO_SRC)/.done
$(ECO_SRC)/.done: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	sed -i 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f
	sed -i -E 's#"(rtl|tb|model|tests)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	sed -i 's|"tests/cases/|"$(ECO_SRC)/tests/cases/|' $(ECO_SRC)/tb/felloe_eq_tb.sv
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	rm -rf $(ECO_SRC)/tests/cases
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_BUILD)/vectors.log
	python3 $(ECO_SRC)/model/test_model.py > $(ECO_BUILD)/model_test.log
	touch $@

# Synthesis of the patched RTL, with the frozen design's script
freeze-synth: $(ECO_BUILD)/synth.v
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	mkdir -p $(ECO_BUILD)/logs
	SYNTH_DIR=$(ECO_BUILD) RTL_FILE_LIST=$(ECO_SRC)/rtl/files.f $(SYNTH_RUN) > $(ECO_BUILD)/logs/synth.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	python3 flow/netlist_report.py $@ | tee $(ECO_BUILD)/synth_summary.txt

# Logic difference between the patched RTL's netlist and the routed netlist, scan held off
freeze-diff: $(ECO_BUILD)/freeze_patch.tcl
$(ECO_BUILD)/freeze_patch.tcl: $(ECO_BUILD)/diff.hash
	python3 eco/logic_diff.py $(BUILD)/final.v $(ECO_BUILD)/synth.v --lib-dir $(PLATFORM_DIR)/lib/NLDM \
		$(FREEZE_DIFF_ARGS) --patch $@.new > $(ECO_BUILD)/logic_diff.txt \
		|| { cat $(ECO_BUILD)/logic_diff.txt; exit 1; }
	mv $@.new $@
	grep -v "^logic_diff: reading" $(ECO_BUILD)/logic_diff.txt

# The difference laid into the routed database, routed and repaired, start cells held in place
freeze-layout: $(ECO_BUILD)/freeze.odb
$(ECO_BUILD)/freeze.odb: $(ECO_BUILD)/layout.hash
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	BUILD_DIR=$(ECO_BUILD) ECO_START=$(BUILD)/final.odb ECO_PATCH=$(ECO_BUILD)/freeze_patch.tcl \
		ECO_CHAINS=$(BUILD)/scan_chains.txt $(PNR_RUN) -log $(ECO_BUILD)/logs/freeze.log eco/freeze_eco.tcl > /dev/null \
		|| { tail -20 $(ECO_BUILD)/logs/freeze.log; exit 1; }
	grep -E "^freeze[:_]" $(ECO_BUILD)/logs/freeze.log | grep -v "placed freeze_eco"

# Final database, netlist, parasitics and the merged GDS of the ECO
freeze-final: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.hash
	BUILD_DIR=$(ECO_BUILD) $(PNR_RUN) -log $(ECO_BUILD)/logs/final.log eco/freeze_final.tcl > /dev/null \
		|| { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(ECO_BUILD)/klayout.lyt --reference-dir $(ECO_BUILD) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_BUILD)/final.def \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(ECO_BUILD)/final.new.gds \
		-rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	mv $(ECO_BUILD)/final.new.gds $@
	grep -E "ERROR|WARNING" $(ECO_BUILD)/logs/gds.log || true

# Testbench of the patched copy on its RTL
freeze-bench: $(ECO_SRC)/.done
	signoff run signoff/$(ECO_DESIGN).toml --only design,bench --out build/signoff/$(ECO_DESIGN)-bench

# Gate on the ECO's routed reports, and equivalence of its netlist with the patched RTL
freeze-route-check: $(ECO_BUILD)/freeze.odb
	python3 flow/check_route.py --reports $(ECO_BUILD)/reports --log $(ECO_BUILD)/logs/freeze.log \
		--pending signoff/pending --design $(ECO_DESIGN) --stage freeze
freeze-equiv: $(ECO_BUILD)/final.gds
	$(EQUIV_FINAL_RUN) $(ECO_BUILD) $(ECO_SRC)/rtl/files.f $(PLATFORM_DIR)

# Mutants of the lines that the patch adds to the RTL, each against the copy's twelve runs
freeze-mutants: $(ECO_SRC)/.done
	python3 eco/mutate_freeze.py -j 4

# Hand-off views and the layout's own checks on the ECO's database
FREEZE_OLD := -o $(ECO_BUILD)/final.gds -o $(ECO_BUILD)/final.hash
freeze-views: $(ECO_BUILD)/final.gds
	$(MAKE) views BUILD=$(ECO_BUILD) $(FREEZE_OLD)
freeze-own-checks: $(ECO_BUILD)/final.gds
	$(XCHECK_RUN) $(ECO_SRC)/rtl/files.f build/checks/$(ECO_DESIGN)-xcheck
	$(MAKE) freeze-mutants
	$(MAKE) pin-order layout-check scan-shift BUILD=$(ECO_BUILD) $(FREEZE_OLD)

# Sign-off of the ECO, then its own checks
freeze-signoff: $(ECO_BUILD)/final.gds
	signoff run signoff/$(ECO_DESIGN).toml $(SIGNOFF_ARGS); echo $$? > $(ECO_BUILD)/signoff.status
	$(MAKE) freeze-own-checks
	exit $$(cat $(ECO_BUILD)/signoff.status)

endif
