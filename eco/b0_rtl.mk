# Revision B0 RTL from the frozen RTL and its patch

B0_BUILD ?= build/chennai_gre_b0
B0_STAMPS := $(B0_BUILD)/stamps
B0_RTL := $(B0_BUILD)/rtl
B0_PATCH ?= eco/b0_rtl.patch
B0_RTL_FILES = $(patsubst rtl/%,$(B0_RTL)/%,$(RTL_FILES))
B0_LINT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: b0-rtl b0-lint

b0-rtl: $(B0_RTL)/.patched

# Copy rtl/ afresh and patch the copy, so that rtl/ stays as frozen
$(B0_STAMPS)/rtl: FORCE $(B0_PATCH) $(RTL_FILES)
	$(content_stamp)

$(B0_RTL)/.patched: $(B0_STAMPS)/rtl
	@echo "b0-rtl: patching a copy of rtl/ in $(B0_BUILD)"
	rm -rf $(B0_RTL)
	mkdir -p $(B0_BUILD)
	cp -r rtl $(B0_RTL)
	patch -p1 --no-backup-if-mismatch --batch -d $(B0_BUILD) < $(B0_PATCH)
	@if find $(B0_RTL) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "b0-rtl: FAIL, the patch left rejects"; exit 1; fi
	touch $@

# Lint the patched copy against the frozen RTL
# The frozen RTL has warnings of its own under -Wall, so the copy fails only on a warning that rtl/ does not give.
B0_LINT = verilator --lint-only -Wall -Wno-fatal -Wno-PINCONNECTEMPTY --top-module chennai_gre

b0-lint: $(B0_RTL)/.patched
	@echo "b0-lint: verilator on rtl/ and on $(B0_RTL)"
	$(B0_LINT) $(RTL_FILES) models/*.v $(B0_LINT_CELLS) > $(B0_BUILD)/lint_a0.log 2>&1
	$(B0_LINT) $(B0_RTL_FILES) models/*.v $(B0_LINT_CELLS) > $(B0_BUILD)/lint_b0.log 2>&1
	grep -E '^%(Warning|Error)' $(B0_BUILD)/lint_a0.log | sed -E 's/:[0-9]+:[0-9]+:/:/' | sort > $(B0_BUILD)/lint_a0.txt
	grep -E '^%(Warning|Error)' $(B0_BUILD)/lint_b0.log | sed -E 's#$(B0_RTL)/#rtl/#; s/:[0-9]+:[0-9]+:/:/' | sort \
	  > $(B0_BUILD)/lint_b0.txt
	@if comm -13 $(B0_BUILD)/lint_a0.txt $(B0_BUILD)/lint_b0.txt | grep .; then echo "b0-lint: FAIL, new warnings"; exit 1; fi
	@echo "b0-lint: no warning beyond the frozen RTL's ($$(wc -l < $(B0_BUILD)/lint_b0.txt) in both)"
