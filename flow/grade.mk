# Chennai-GRE speed grade

GRADE_SDC := constraints/chennai_gre_$(GRADE).sdc
GRADE_PERIOD_NS := $(shell awk '$$2 == "::gre_core_period" {print $$3 / 1000}' $(GRADE_SDC))

.PHONY: grade-rtl grade-design grade-bench grade-clock-slew grade-checks grade-signoff

include flow/grade_checks.mk

# Take the patched RTL copy for synthesis
grade-rtl: $(B0_RTL)/.patched

$(BUILD)/rtl/%.sv: $(B0_RTL)/.patched ;

# Describe the grade for its sign-off, with clk_core at the grade's period
grade-design: $(BUILD)/design.json

$(STAMPS)/design: FORCE design.json scripts/b0_design.py eco/b0_bench.mk flow/grade.mk $(GRADE_SDC)
	$(content_stamp)

$(BUILD)/design.json: $(STAMPS)/design $(B0_RTL)/.patched $(B0_TB)
	@test -n "$(GRADE_PERIOD_NS)" || { echo "grade: no clk_core period in $(GRADE_SDC)"; exit 1; }
	python3 scripts/b0_design.py design.json --rtl $(B0_RTL) --bench $(B0_TB) --data $(B0_CASES) \
	  --runs "$(B0_BENCH_RUNS)" --model model/gre_model_b0.py --core-period-ns $(GRADE_PERIOD_NS) --sdc $(GRADE_SDC) --out $@

# Run the B0 bench at the grade's clocks
grade-bench: b0-bench

# Clock slew at TT on the final database: 50 ps at register clock pins, 60 ps at clock-gate and SRAM clock pins
grade-clock-slew: $(BUILD)/6_final.odb
	@mkdir -p $(LOGS) $(REPORTS)
	GRE_INPUT=$(BUILD)/6_final.odb GRE_REPORT=$(REPORTS)/6_final.clock_slew.rpt GRE_REGISTER_LIMIT=50 GRE_GATE_LIMIT=60 \
	  $(OPENROAD) -log $(LOGS)/clock_slew.log scripts/clock_slew.tcl > /dev/null || status=1; \
	grep -E "^(ok|FAIL) |^clock slew:|^Error" $(LOGS)/clock_slew.log; exit $${status:-0}

# Every own check of the grade: the base block's final checks, then outline, landings and clock slew
grade-checks: $(BUILD)/6_final.gds
	@status=0; \
	for check in check-final grade-pins grade-landings grade-clock-slew; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(BUILD)/6_final.odb || { echo "=== $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Sign off the grade: every stage to GDS, the own checks, then the whole signoff run
grade-signoff: $(BUILD)/6_final.gds $(BUILD)/design.json
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	signoff run signoff/$(LEVEL).toml 2>&1 | tee $(LOGS)/signoff.log; \
	grep -Eq '^SIGNOFF PASS' $(LOGS)/signoff.log || status=1; \
	python3 scripts/check_clock_arrival.py build/signoff/$(LEVEL)/report.json || status=1; \
	echo "make grade-signoff: $(LEVEL) own checks and signoff $$( [ $$status -eq 0 ] && echo passed || echo did not pass)"; \
	exit $$status
