# Chennai-GRE build

DESIGN := chennai_gre
# A speed grade builds the B0 function anew in a folder of its own, for example GRADE=900
GRADE ?=
LEVEL := $(DESIGN)$(if $(GRADE),_$(GRADE))
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
THREADS := 8

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

GRADE_FILES := $(if $(GRADE),flow/grade_$(GRADE).tcl constraints/chennai_gre_$(GRADE).sdc)
# Synthesis also follows a grade's settings, which set its period and options
GRADE_SYNTH := $(if $(GRADE),flow/settings.tcl $(GRADE_FILES))
export GRE_GRADE := $(GRADE)

# A grade synthesizes its patched RTL copy
SYNTH_RTL := $(if $(GRADE),$(patsubst rtl/%,$(BUILD)/rtl/%,$(RTL_FILES)),$(RTL_FILES))

SETUP := flow/setup.tcl flow/settings.tcl flow/libraries.tcl $(GRADE_FILES)
SDC := constraints/chennai_gre.sdc
OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan place cts groute droute eco-timing final gds signoff signoff-900 check-final check-vt-share scan-shift four-state reset-cross reset-cross-a0 reset-windows checks check-floorplan check-b0-hooks check-spares ci-flow early picture picture-final clean-flow FORCE

all: place

# Rebuild a stage only when the content of its inputs changes
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp $(@F) changed"; fi
endef

# Synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: FORCE $(SYNTH_RTL) flow/synth.tcl flow/libraries.tcl $(GRADE_SYNTH)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	$(content_stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	GRE_RTL_FILES="$(SYNTH_RTL)" GRE_NETLIST=$@ GRE_REPORTS=$(REPORTS)/synth \
	  yosys -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "Number of cells|Chip area" $(REPORTS)/synth/synth_stat.txt | tail -2

# Floorplan, pins, grid and scan swap
floorplan: $(BUILD)/2_floorplan.odb

$(STAMPS)/floorplan: FORCE $(BUILD)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(SETUP) $(SDC)
	$(content_stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	GRE_NETLIST=$(BUILD)/1_synth.v GRE_OUTPUT=$@ \
	  $(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

# Placement, scan stitch, spares and repair
place: $(BUILD)/3_place.odb

PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl flow/report.tcl $(SETUP) $(SDC)

$(STAMPS)/place: FORCE $(PLACE_INPUTS)
	$(content_stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS)
	GRE_INPUT=$(BUILD)/2_floorplan.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl > /dev/null || { tail -20 $(LOGS)/3_place.log; exit 1; }
	@cat $(REPORTS)/3_place.figures

# Clock tree, timing and hold repair
cts: $(BUILD)/4_cts.odb

$(STAMPS)/cts: FORCE $(BUILD)/3_place.odb flow/clock.tcl flow/report.tcl $(SETUP) $(SDC)
	$(content_stamp)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS)
	GRE_INPUT=$(BUILD)/3_place.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(LOGS)/4_cts.log flow/clock.tcl > /dev/null || { tail -20 $(LOGS)/4_cts.log; exit 1; }
	@cat $(REPORTS)/4_cts.figures

# Global route
groute: $(BUILD)/5_1_grt.odb

$(STAMPS)/groute: FORCE $(BUILD)/4_cts.odb flow/route.tcl flow/landings.tcl flow/report.tcl $(SETUP) $(SDC)
	$(content_stamp)

$(BUILD)/5_1_grt.odb: $(STAMPS)/groute
	@mkdir -p $(LOGS)
	GRE_INPUT=$(BUILD)/4_cts.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(LOGS)/5_1_grt.log flow/route.tcl > /dev/null || { tail -20 $(LOGS)/5_1_grt.log; exit 1; }
	@cat $(REPORTS)/5_1_grt.figures

# Detailed route
droute: $(BUILD)/5_2_route.odb

$(STAMPS)/droute: FORCE $(BUILD)/5_1_grt.odb flow/droute.tcl $(SETUP) $(SDC)
	$(content_stamp)

$(BUILD)/5_2_route.odb: $(STAMPS)/droute
	@mkdir -p $(LOGS)
	GRE_INPUT=$(BUILD)/5_1_grt.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(LOGS)/5_2_route.log flow/droute.tcl > /dev/null || { tail -20 $(LOGS)/5_2_route.log; exit 1; }
	@grep -E "^detailed route" $(LOGS)/5_2_route.log

# Timing ECO on the routed database
# Swap cells on the worst setup paths to their faster twins and on the worst hold paths to slower ones, which keep
# every wire
eco-timing: $(BUILD)/5_3_eco.odb

$(STAMPS)/eco: FORCE $(BUILD)/5_2_route.odb flow/eco_timing.tcl flow/report.tcl $(SETUP) $(SDC)
	$(content_stamp)

$(BUILD)/5_3_eco.odb: $(STAMPS)/eco
	@mkdir -p $(LOGS)
	rm -f $(basename $@).spef
	GRE_INPUT=$(BUILD)/5_2_route.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) GRE_ECO_EXTRACT=1 \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_extract.log flow/eco_timing.tcl > /dev/null || { tail -20 $(LOGS)/5_3_eco_extract.log; exit 1; }
	GRE_INPUT=$(BUILD)/5_2_route.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(LOGS)/5_3_eco.log flow/eco_timing.tcl > /dev/null || { tail -20 $(LOGS)/5_3_eco.log; exit 1; }
	@grep -E "^eco:" $(LOGS)/5_3_eco.log
	@cat $(REPORTS)/5_3_eco.figures

# Fill, final database, DEF, netlists, parasitics and report, from the timing ECO's database
final: $(BUILD)/6_final.odb

ROUTED_DB := $(BUILD)/5_3_eco.odb

$(STAMPS)/final: FORCE $(ROUTED_DB) flow/final.tcl flow/report.tcl $(SETUP) $(SDC)
	$(content_stamp)

$(BUILD)/6_final.odb: $(STAMPS)/final
	@mkdir -p $(LOGS)
	GRE_INPUT=$(ROUTED_DB) GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS) \
	  $(OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl > /dev/null || { tail -20 $(LOGS)/6_final.log; exit 1; }
	@cat $(REPORTS)/6_final_func.figures

# GDS, streamed by KLayout with the platform's layer map and cell layouts
# The SRAMs have no layout in the kit and stay empty cells, as black boxes.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CELL_GDS := $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEF := $(foreach tag,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEF := $(foreach macro,fakeram7_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(macro).lef)

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/objects
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(BUILD)/objects/klayout_tech.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD)/objects/klayout.lyt --lef-files $(BUILD)/objects/klayout_tech.lef $(CELL_LEF) $(MACRO_LEF) \
	  --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(BUILD)/6_final.new.gds -rd tech_file=$(BUILD)/objects/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@! grep -E "^\[ERROR\]" $(LOGS)/6_gds.log
	mv $(BUILD)/6_final.new.gds $@
	@ls -l $@

# Sign-off: every stage to GDS, the project's own checks, then the whole signoff run
# Each own check runs whatever the others gave, and the target fails at the end if any of them or signoff failed.
FINAL_DB := $(BUILD)/6_final.odb

check-final: $(BUILD)/6_final.gds
	@status=0; \
	for check in check-floorplan check-spares check-vt-share check-sram-hold scan-shift four-state; do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check CHECK_DB=$(FINAL_DB) || { echo "=== $$check FAILED"; status=1; }; \
	done; \
	exit $$status

check-vt-share:
	GRE_INPUT=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/check_vt_share.log scripts/check_vt_share.tcl > /dev/null \
	  || { grep -E "^(ok|FAIL|     )|VT SHARE" $(LOGS)/check_vt_share.log; exit 1; }
	@grep -E "^(ok|FAIL|     )|VT SHARE" $(LOGS)/check_vt_share.log

# Hold at every SRAM input at FF in both modes, from the final report
check-sram-hold:
	python3 scripts/check_sram_hold.py $(REPORTS)/6_final_func.figures $(REPORTS)/6_final_shift.figures

scan-shift: $(BUILD)/6_final.odb
	python3 scripts/scan_shift.py --build $(BUILD)/scan_shift $(BUILD)/6_final.v

four-state:
	bash tests/four_state/run.sh $(if $(GRADE),$(SYNTH_RTL) $(wildcard models/*.v))

# Sign off A0, then make B0 from the routed A0 database and sign it off
signoff: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) --no-print-directory check-final || status=1; \
	signoff run signoff/$(DESIGN).toml 2>&1 | tee $(LOGS)/signoff.log; \
	grep -Eq '^SIGNOFF PASS' $(LOGS)/signoff.log || status=1; \
	echo "make signoff: A0 own checks and signoff $$( [ $$status -eq 0 ] && echo passed || echo did not pass)"; \
	b0_status=0; \
	$(MAKE) --no-print-directory b0-signoff || b0_status=1; \
	echo "make signoff: A0 $$( [ $$status -eq 0 ] && echo passed || echo did not pass), B0 $$( [ $$b0_status -eq 0 ] && echo passed || echo did not pass)"; \
	exit $$((status | b0_status))

# Sign off the 900 MHz grade in its own build folder
signoff-900:
	$(MAKE) --no-print-directory GRADE=900 grade-signoff

# Quick placement for CI, without timing-driven placement and setup repair
$(STAMPS)/ci-place: FORCE $(PLACE_INPUTS)
	$(content_stamp)

$(BUILD)/ci/3_place.odb: $(STAMPS)/ci-place
	@mkdir -p $(LOGS) $(@D)
	GRE_INPUT=$(BUILD)/2_floorplan.odb GRE_OUTPUT=$@ GRE_REPORTS=$(REPORTS)/ci GRE_QUICK=1 \
	  $(OPENROAD) -log $(LOGS)/ci_place.log flow/place.tcl > /dev/null || { tail -20 $(LOGS)/ci_place.log; exit 1; }
	@cat $(REPORTS)/ci/3_place.figures

# Flow checks on a placed database
CHECK_DB ?= $(BUILD)/3_place.odb

checks:
	@for mode in flow func shift; do \
	  echo "checks in mode $$mode"; \
	  GRE_MODE=$$mode GRE_INPUT=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/checks_$$mode.log flow/checks.tcl > /dev/null \
	    || { grep -E "^FAIL|CHECKS" $(LOGS)/checks_$$mode.log | tail -30; exit 1; }; \
	  grep -E "CHECKS" $(LOGS)/checks_$$mode.log; \
	done

check-floorplan:
	GRE_INPUT=$(CHECK_DB) GRE_SETTINGS=$(or $(SETTINGS),flow/settings.tcl) \
	  $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null \
	  || { grep -E "^(ok|FAIL) |^     chain|FLOORPLAN" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(ok|FAIL) |^     chain|FLOORPLAN" $(LOGS)/check_floorplan.log

# Spare share and coverage of every core point, on the placed database
check-spares:
	GRE_INPUT=$(CHECK_DB) $(OPENROAD) -log $(LOGS)/check_spares.log scripts/check_spares.tcl > /dev/null \
	  || { grep -E "^(ok|FAIL) |SPARE" $(LOGS)/check_spares.log; exit 1; }
	@grep -E "^(ok|FAIL) |SPARE" $(LOGS)/check_spares.log

# B0 hooks kept through synthesis
check-b0-hooks: $(BUILD)/1_synth.v
	python3 scripts/check_b0_hooks.py $(BUILD)/1_synth.v

$(BUILD)/ci/3_place.v: $(BUILD)/ci/3_place.odb flow/write_netlist.tcl
	GRE_INPUT=$< GRE_NETLIST=$@ $(OPENROAD) -log $(LOGS)/ci_netlist.log flow/write_netlist.tcl > /dev/null

ci-flow:
	$(MAKE) $(BUILD)/ci/3_place.odb
	$(MAKE) checks CHECK_DB=$(BUILD)/ci/3_place.odb
	$(MAKE) check-floorplan CHECK_DB=$(BUILD)/ci/3_place.odb
	$(MAKE) check-spares CHECK_DB=$(BUILD)/ci/3_place.odb
	$(MAKE) check-vt-share CHECK_DB=$(BUILD)/ci/3_place.odb
	$(MAKE) $(BUILD)/ci/3_place.v
	python3 scripts/scan_shift.py --build $(BUILD)/ci/scan_shift $(BUILD)/ci/3_place.v
	$(MAKE) early CHECK_DB=$(BUILD)/ci/3_place.odb

# Constraints and taps by the sign-off command
early:
	signoff run signoff/$(DESIGN).toml --early $(CHECK_DB)

# Layout picture
picture: $(BUILD)/3_place.png

$(BUILD)/3_place.png: $(BUILD)/3_place.odb flow/layout_picture.py
	GRE_INPUT=$(BUILD)/3_place.odb GRE_DEF=$(BUILD)/3_place.def $(OPENROAD) -log $(LOGS)/picture_def.log flow/write_def.tcl > /dev/null
	klayout -b -r flow/layout_picture.py -rd def_file=$(BUILD)/3_place.def -rd png=$@ > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

picture-final: $(BUILD)/6_final.png

$(BUILD)/6_final.png: $(BUILD)/6_final.gds flow/layout_picture_routed.py $(MACRO_LEF)
	klayout -b -r flow/layout_picture_routed.py -rd gds_file=$(BUILD)/6_final.gds -rd png=$@ > $(LOGS)/picture_final.log 2>&1 || { tail $(LOGS)/picture_final.log; exit 1; }

clean-flow:
	rm -rf $(BUILD)

# Hand-off views of a routed revision
include flow/views.mk

# Revision B0: the patched RTL copy and its lint
# A grade patches its own copy of the RTL and the bench in its build folder, and has no ECO of its own.
ifneq ($(GRADE),)
B0_BUILD := $(BUILD)
B0_BENCH_PERIOD := $(shell awk '$$2 == "::gre_core_period" {print $$3 / 1000}' constraints/chennai_gre_$(GRADE).sdc)
endif
include eco/b0_rtl.mk
include eco/b0_bench.mk
ifeq ($(GRADE),)
include eco/b0_eco.mk
else
include flow/grade.mk
endif

# Offer readback requests across a reset of rst_core_n alone, on the patched RTL (B0, or the grade's)
reset-cross: $(B0_RTL)/.patched
	RESET_CROSS_OUT=$(B0_BUILD)/reset_cross bash tests/reset_cross/run.sh $(B0_RTL_FILES) $(wildcard models/*.v)

# Run the same bench on A0's RTL, which must pass it too
reset-cross-a0:
	@mkdir -p $(BUILD)
	RESET_CROSS_OUT=$(BUILD)/reset_cross_a0 bash tests/reset_cross/run.sh $(RTL_FILES) $(wildcard models/*.v)

# Measure each port's reset windows on A0 and on the patched RTL
reset-windows: $(B0_RTL)/.patched
	RESET_CROSS_OUT=$(BUILD)/reset_windows_a0 RESET_CROSS_ARGS="+measure=1" bash tests/reset_cross/run.sh $(RTL_FILES) $(wildcard models/*.v)
	RESET_CROSS_OUT=$(B0_BUILD)/reset_windows RESET_CROSS_ARGS="+measure=1" bash tests/reset_cross/run.sh $(B0_RTL_FILES) $(wildcard models/*.v)
