# Revision B0 ECO on the routed A0 database

# The A0 folder must hold the routed, filled database with its DEF, netlist and GDS.
B0_A0 ?= $(BUILD)
B0_SYNTH := $(B0_BUILD)/1_synth.v
B0_DB := $(B0_BUILD)/6_final.odb
B0_LOGS := $(B0_BUILD)/logs
B0_REPORTS := $(B0_BUILD)/reports
B0_THREADS ?= $(THREADS)
B0_OPENROAD = openroad -exit -no_init -threads $(B0_THREADS)

.PHONY: b0-synth b0-design b0-eco b0-gds b0-count b0-xor b0-pads b0-scan-shift b0-floorplan b0-spares b0-checks b0-signoff

# Resynthesize the patched RTL with the flow's own script
b0-synth: $(B0_SYNTH)

$(B0_STAMPS)/synth: FORCE $(B0_PATCH) $(RTL_FILES) flow/synth.tcl flow/libraries.tcl flow/settings.tcl
	$(content_stamp)

$(B0_SYNTH): $(B0_STAMPS)/synth | $(B0_RTL)/.patched
	@mkdir -p $(B0_LOGS) $(B0_REPORTS)
	@echo "b0-synth: synthesizing the patched RTL into $@"
	GRE_RTL_FILES="$(B0_RTL_FILES)" GRE_NETLIST=$@.new GRE_REPORTS=$(B0_REPORTS)/synth \
	  yosys -c flow/synth.tcl > $(B0_LOGS)/1_synth.log 2>&1 || { tail -20 $(B0_LOGS)/1_synth.log; exit 1; }
	mv $@.new $@
	@grep -E "Number of cells|Chip area" $(B0_REPORTS)/synth/synth_stat.txt | tail -2

# Describe the patched RTL for the B0 sign-off
b0-design: $(B0_BUILD)/design.json

$(B0_STAMPS)/design: FORCE design.json scripts/b0_design.py eco/b0_bench.mk
	$(content_stamp)

$(B0_BUILD)/design.json: $(B0_STAMPS)/design $(B0_RTL)/.patched $(B0_TB)
	python3 scripts/b0_design.py design.json --rtl $(B0_RTL) --bench $(B0_TB) --data $(B0_CASES) \
	  --runs "$(B0_BENCH_RUNS)" --model model/gre_model_b0.py --out $@

# Make the two changes from spares on the routed A0 database and route the touched nets
b0-eco: $(B0_DB)

$(B0_STAMPS)/eco: FORCE $(B0_A0)/6_final.odb $(B0_SYNTH) flow/eco_b0.tcl flow/eco_route_b0.tcl flow/eco_check_b0.tcl scripts/eco_def.py $(SETUP) $(SDC)
	$(content_stamp)

$(B0_DB): $(B0_STAMPS)/eco
	@mkdir -p $(B0_LOGS) $(B0_REPORTS)
	@echo "b0-eco: reconnecting spares on $(B0_A0)/6_final.odb"
	GRE_INPUT=$(B0_A0)/6_final.odb GRE_OUTPUT=$@ GRE_REPORTS=$(B0_REPORTS) GRE_LOGS=$(B0_LOGS) GRE_B0_SYNTH=$(B0_SYNTH) GRE_THREADS=$(B0_THREADS) \
	  $(B0_OPENROAD) -log $(B0_LOGS)/6_eco.log flow/eco_b0.tcl > /dev/null || { grep -E "^eco:|ERROR|Error" $(B0_LOGS)/6_eco.log | tail -20; exit 1; }
	@grep -E "^eco:" $(B0_LOGS)/6_eco.log

# Stream the B0 GDS as the gds target streams A0
b0-gds: $(B0_BUILD)/6_final.gds

$(B0_BUILD)/6_final.gds: $(B0_DB)
	@mkdir -p $(B0_BUILD)/objects $(B0_LOGS)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(B0_BUILD)/objects/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B0_BUILD)/objects/klayout.lyt --lef-files $(B0_BUILD)/objects/klayout_tech.lef $(CELL_LEF) $(MACRO_LEF) \
	  --reference-dir $(B0_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B0_BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(B0_BUILD)/6_final.new.gds -rd tech_file=$(B0_BUILD)/objects/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(B0_LOGS)/6_gds.log 2>&1 || { tail -20 $(B0_LOGS)/6_gds.log; exit 1; }
	@! grep -E "^\[ERROR\]" $(B0_LOGS)/6_gds.log
	mv $(B0_BUILD)/6_final.new.gds $@
	@ls -l $@

# Count the gates of each change against the A0 netlist
b0-count: $(B0_DB)
	python3 scripts/count_eco_gates.py $(B0_A0)/6_final.v $(B0_BUILD)/6_final.v --a0-def $(B0_A0)/6_final.def --b0-def $(B0_BUILD)/6_final.def

# Compare the front-end layers and M1 of the two GDS
b0-xor: $(B0_BUILD)/6_final.gds
	python3 scripts/xor_gds.py $(B0_A0)/6_final.gds $(B0_BUILD)/6_final.gds --report $(B0_REPORTS)/xor.txt

# List every new VIA12 pad of B0 and fail if one reaches past the M1 of its pin and of A0
b0-pads: $(B0_DB)
	python3 scripts/eco_pads.py pads $(B0_A0)/6_final.def $(B0_BUILD)/6_final.def --cell-lef $(CELL_LEF) $(MACRO_LEF) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --out $(B0_REPORTS)/pads.txt --fail-on-pads

# Shift every chain of the B0 netlist
b0-scan-shift: $(B0_DB)
	python3 scripts/scan_shift.py --build $(B0_BUILD)/scan_shift $(B0_BUILD)/6_final.v

# Hold the B0 database to the floorplan and scan targets, chains included
b0-floorplan: $(B0_DB)
	@mkdir -p $(B0_LOGS)
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(B0_DB) LOGS=$(B0_LOGS)

# Spare coverage with the spares that B0 uses taken out
b0-spares: $(B0_DB)
	GRE_INPUT=$(B0_BUILD)/6_final.spares.odb $(B0_OPENROAD) -log $(B0_LOGS)/check_spares.log scripts/check_spares.tcl > /dev/null \
	  || { grep -E "^(ok|FAIL) |SPARE" $(B0_LOGS)/check_spares.log; exit 1; }
	@grep -E "^(ok|FAIL) |SPARE" $(B0_LOGS)/check_spares.log

# Run every own B0 check, then the B0 sign-off
b0-checks:
	@status=0; \
	for check in b0-count b0-xor b0-pads b0-scan-shift b0-floorplan b0-spares; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check FAILED"; status=1; }; \
	done; \
	exit $$status

b0-signoff: $(B0_BUILD)/6_final.gds $(B0_BUILD)/design.json
	@mkdir -p $(B0_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	signoff run signoff/$(DESIGN)_b0.toml -D a0=$(B0_A0) -D b0=$(B0_BUILD) 2>&1 | tee $(B0_LOGS)/signoff.log; \
	grep -Eq '^SIGNOFF PASS' $(B0_LOGS)/signoff.log || status=1; \
	echo "make b0-signoff: own checks and signoff $$( [ $$status -eq 0 ] && echo passed || echo did not pass)"; \
	exit $$status
