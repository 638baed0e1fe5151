# Verification and own checks, included by the Makefile

.PHONY: model-test vectors-check feed-check grades docs stage-hashes bench mutants probe bench-4state xcheck scan-shift passthru-report pin-order layout-check selftest early-placed selftest-placed own-checks

# Model spot checks
model-test:
	python3 model/test_model.py

# Committed vectors equal a fresh run of their generator
vectors-check:
	rm -rf $(BUILD)/vectors
	mkdir -p $(BUILD)/vectors
	python3 model/gen_cases.py --out $(BUILD)/vectors > $(BUILD)/vectors.log
	diff -r -q tests/cases $(BUILD)/vectors

# Committed feed points equal a fresh run of their generator
feed-check:
	mkdir -p $(BUILD)
	python3 scripts/feed_points.py --out $(BUILD)/feed.toml
	diff -q signoff/felloe_eq.feed.toml $(BUILD)/feed.toml

# Speed grades differ in the core period alone
grades:
	python3 scripts/check_grades.py

# Every document parses without a warning
docs:
	python3 scripts/check_docs.py doc/*.rst tb/README.rst tools/README.rst scripts/README.rst tests/faults/README.rst

# Testbench on the RTL, with the locked limits and the design description
bench:
	signoff run signoff/$(GRADE).toml --only lock,design,bench --out build/signoff/bench

# Coverage and mutants
mutants:
	signoff run signoff/$(GRADE).toml --only coverage,mutants -j 4 --out build/signoff/mutants

# Bench runs with the clock-gate and lane probe bound in
probe:
	python3 scripts/run_probe.py

# The testbench's runs in the four-state simulator
bench-4state:
	$(BENCH_4STATE_RUN) design_1g5.json

# Four-state run: no control output unknown after reset
xcheck:
	$(XCHECK_RUN)

# Scan shift through every chain of the routed netlist
scan-shift: $(BUILD)/final.gds
	python3 scripts/scan_shift.py --def $(BUILD)/final.def --chains $(BUILD)/scan_chains.txt

# Places of the pass-through stages and the slack of its three segments at SS and FF, on the views
passthru-report: $(BUILD)/views/$(DESIGN).lef
	for corner in SS FF; do \
		PASSTHRU_CORNER=$$corner PASSTHRU_VIEWS=$(BUILD)/views PASSTHRU_DEF=$(BUILD)/final.def \
			$(OPENROAD) -exit -no_init scripts/passthru_report.tcl > $(BUILD)/logs/passthru_$$corner.log 2>&1 \
			|| { tail -5 $(BUILD)/logs/passthru_$$corner.log; exit 1; }; \
		grep "^passthru:" $(BUILD)/logs/passthru_$$corner.log; \
	done

# Pass-through pin order on both edges of the routed layout
pin-order: $(BUILD)/final.gds
	python3 scripts/check_pin_order.py --def $(BUILD)/final.def

# SLVT share, utilization, signal layers and port-register clock arrivals
layout-check: $(BUILD)/final.gds
	python3 scripts/check_layout.py --def $(BUILD)/final.def --spef $(BUILD)/final.spef --require-routing --require-clock-tree

# Stage hashes name the same inputs at the top level and in a sub-make
stage-hashes:
	bash scripts/check_stage_hashes.sh

# The own checks, each fed a broken input
selftest: $(BUILD)/place.odb
	PNR_RUN="$(PNR_RUN)" bash scripts/selftest.sh

# The same two on the design as it stands, for the CI lane that runs beside the flow: the early check on the
# placed DEF, the self-test once the ECO stage's reports and database are there (it needs the placed DEF, a
# database with a clock tree and the reports of the route check)
early-placed:
	test -f $(BUILD)/place.def
	signoff run signoff/$(GRADE).toml --early $(BUILD)/place.def
selftest-placed:
	test -f $(BUILD)/place.def -a -f $(BUILD)/eco.odb
	PNR_RUN="$(PNR_RUN)" bash scripts/selftest.sh

# Steps that CI runs before and after the flow's own
CI_PRE := "model-test=$(MAKE) model-test" "vectors-check=$(MAKE) vectors-check" \
	"feed-check=$(MAKE) feed-check" "grades=$(MAKE) grades" "docs=$(MAKE) docs" "stage-hashes=$(MAKE) stage-hashes" "bench=$(MAKE) bench" \
	"mutants=$(MAKE) mutants" "probe=$(MAKE) probe" "bench-4state=$(MAKE) bench-4state" "xcheck=$(MAKE) xcheck"
CI_POST := "equiv=$(MAKE) equiv" "pin-order=$(MAKE) pin-order" "layout-check=$(MAKE) layout-check" "scan-shift=$(MAKE) scan-shift"

# Checks of the placed design beside the rest of the flow. They call no stage target, so that two makes never
# rebuild a stage at once; the self-test waits for the route check, which has built the ECO stage.
CI_PLACED := "placed=@after place" "early=$(MAKE) early-placed" "routed=@after route-check" \
	"selftest=$(MAKE) selftest-placed"

# The project's own checks beside the sign-off run
own-checks: xcheck probe pin-order layout-check scan-shift
