PYTHON  ?= python3
SIGNOFF ?= signoff
BUILD   := build

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint model cases bench function early check-floorplan check-overlay ci signoff own-checks check-views power-sources picture clean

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
include flow/backend.mk
include flow/views.mk

early: $(MCA_BUILD)/5_place.odb
	$(SIGNOFF) run signoff/mca.toml --early $< --out $(BUILD)/signoff/early

check-floorplan: $(MCA_BUILD)/5_place.odb
	$(PYTHON) scripts/check_floorplan.py $<

check-overlay:
	$(PYTHON) tests/overlay/test_overlay.py

# CI AND SIGN-OFF
ci: model check-overlay function place early check-floorplan

# The command judges the final database; the project's own scripts cover
# what it does not measure. Both always run, and either can fail the target.
# The clock and trunk checks read the sign-off run's own extraction.
FINAL := $(MCA_BUILD)/9_final
OWN := $(BUILD)/own
SPEF := $(BUILD)/signoff/mca/parasitics

# The flow's stages leave scan_en free (MCA_SCAN_EN_FREE), which the
# sign-off and the checks must not inherit: the functional constraints hold
# it at 0 only when the variable is unset. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff: $(FINAL).gds
	status=0; \
	env -u MCA_SCAN_EN_FREE $(SIGNOFF) run signoff/mca.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

own-checks: $(FINAL).gds
	@mkdir -p $(OWN)
	@status=0; \
	run() { name=$$1; shift; env -u MCA_SCAN_EN_FREE "$$@" > $(OWN)/$$name.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ]; then echo "PASS  $$name"; else echo "FAIL  $$name (exit $$rc, $(OWN)/$$name.log)"; status=1; fi; }; \
	run clock_slew tclsh scripts/check_clock_slew.tcl $(FINAL).odb slow=$(SPEF)/slow_1p08V_125C.spef \
	  typ=$(SPEF)/typ_1p20V_25C.spef fast=$(SPEF)/fast_1p32V_m40C.spef; \
	run trunks $(PYTHON) scripts/check_trunks.py $(FINAL).odb --spef $(SPEF)/slow_1p08V_125C.spef; \
	run utilization $(PYTHON) scripts/check_utilization.py $(MCA_BUILD)/1_synth.v $(MCA_BUILD)/2_floorplan.odb; \
	run power_sources sh -c '$(PYTHON) scripts/ir_sources.py $(MCA_BUILD)/4_pdn.odb $(OWN)/power.toml && diff signoff/mca.power.toml $(OWN)/power.toml'; \
	run scan_shift $(PYTHON) tests/scan/scan_shift.py $(FINAL).v --work $(OWN)/scan; \
	run fourstate $(PYTHON) tests/fourstate/fourstate.py $(FINAL).v --work $(OWN)/fourstate; \
	exit $$status

# The hand-off views, checked against the final database.
check-views: views
	env -u MCA_SCAN_EN_FREE $(PYTHON) scripts/check_views.py --db $(MCA_BUILD)/9_final.odb --views $(MCA_BUILD)/views

# The feed points for the IR drop analysis follow the grid; regenerate them
# after a change to the floorplan or the grid.
power-sources: $(MCA_BUILD)/4_pdn.odb
	$(PYTHON) scripts/ir_sources.py $< signoff/mca.power.toml

picture: $(MCA_BUILD)/9_final.odb
	$(PYTHON) scripts/layout_picture.py $< runs/layout.png

clean:
	rm -rf $(BUILD)/mca $(BUILD)/signoff $(BUILD)/overlay
