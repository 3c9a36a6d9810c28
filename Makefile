PYTHON  ?= python3
SIGNOFF ?= signoff
BUILD   := build

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint model cases bench function early check-floorplan check-overlay ci signoff clean

all: place

# RTL
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module mca $(RTL_FILES) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

# MODEL AND CASES
model:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py

# FUNCTION
bench:
	$(SIGNOFF) run signoff/mca.toml --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	$(SIGNOFF) run signoff/mca.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# FLOW
include flow/flow.mk

early: $(BUILD)/mca/5_place.odb
	$(SIGNOFF) run signoff/mca.toml --early $< --out $(BUILD)/signoff/early

check-floorplan: $(BUILD)/mca/5_place.odb
	$(PYTHON) scripts/check_floorplan.py $<

check-overlay:
	$(PYTHON) tests/overlay/test_overlay.py

# CI AND SIGN-OFF
ci: model check-overlay function place early check-floorplan

signoff:
	$(SIGNOFF) run signoff/mca.toml

clean:
	rm -rf $(BUILD)/mca $(BUILD)/signoff $(BUILD)/overlay
