MCA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(MCA_ROOT)/flow

MCA_BUILD ?= $(MCA_ROOT)/build/mca
VERILOG_FILES ?= $(addprefix $(MCA_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(MCA_ROOT)/design.json"))["files"]))'))
MCA_SDC ?= $(MCA_ROOT)/constraints/mca_func.sdc
OVERLAY = $(MCA_ROOT)/build/overlay/grade_timing.tcl
OPENROAD ?= openroad -exit -no_init -threads 4

# The SDC finds its parts through MCA_ROOT. The flow leaves scan_en free so
# that shift paths get hold repair too.
export MCA_ROOT
export MCA_SCAN_EN_FREE = 1

.PHONY: synth floorplan scan pdn place congestion check-floorplan-fails flow-report FORCE

synth: $(MCA_BUILD)/1_synth.odb
floorplan: $(MCA_BUILD)/2_floorplan.odb
scan: $(MCA_BUILD)/3_scan.odb
pdn: $(MCA_BUILD)/4_pdn.odb
place: $(MCA_BUILD)/5_place.odb

# INPUT HASHES
# A stage reruns when the content of its inputs changes, not their dates. Its
# .hash file is rewritten only then, after the stage before is up to date.
define input_hash
	@mkdir -p $(MCA_BUILD)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(MCA_BUILD)/1_synth.hash: $(OVERLAY) FORCE
	$(call input_hash,$(VERILOG_FILES) $(MCA_SDC) $(OVERLAY) $(FLOW_DIR)/config.mk,$(VERILOG_FILES))
$(MCA_BUILD)/2_floorplan.hash: $(MCA_BUILD)/1_synth.odb FORCE
	$(call input_hash,$(MCA_BUILD)/1_synth.odb $(MCA_SDC) $(OVERLAY) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl)
$(MCA_BUILD)/3_scan.hash: $(MCA_BUILD)/2_floorplan.odb FORCE
	$(call input_hash,$(MCA_BUILD)/2_floorplan.odb $(MCA_SDC) $(OVERLAY) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_insert.tcl)
$(MCA_BUILD)/4_pdn.hash: $(MCA_BUILD)/3_scan.odb FORCE
	$(call input_hash,$(MCA_BUILD)/3_scan.odb $(MCA_SDC) $(OVERLAY) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/pdn.tcl)
$(MCA_BUILD)/5_place.hash: $(MCA_BUILD)/4_pdn.odb FORCE
	$(call input_hash,$(MCA_BUILD)/4_pdn.odb $(MCA_SDC) $(OVERLAY) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl)

# GRADE OVERLAY
$(OVERLAY): $(MCA_ROOT)/scripts/grade_overlay.py
	python3 $< --out $(dir $@)

# SYNTHESIS
# ORFS runs from a clean results folder, since its own rules go by date.
ORFS_RESULTS = $(MCA_BUILD)/orfs/results/ihp-sg13g2/mca/base

$(MCA_BUILD)/1_synth.odb: $(MCA_BUILD)/1_synth.hash
	rm -rf $(MCA_BUILD)/orfs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(MCA_BUILD)/orfs \
	  VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(MCA_SDC) NUM_CORES=4 synth > $(MCA_BUILD)/1_synth.log 2>&1 \
	  || { tail -20 $(MCA_BUILD)/1_synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(MCA_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	echo 'source $(FLOW_DIR)/common.tcl; read_db $@; report_stage synth sg13g2_buf_*' > $(MCA_BUILD)/1_synth_report.tcl
	$(OPENROAD) $(MCA_BUILD)/1_synth_report.tcl | grep '^STAGE' | tee -a $(MCA_BUILD)/1_synth.log

# OPENROAD STAGES
define stage
	MCA_IN=$(2) MCA_OUT=$@ MCA_SDC=$(MCA_SDC) $(OPENROAD) $(FLOW_DIR)/$(1) > $(@:.odb=.log) 2>&1 \
	  || { tail -20 $(@:.odb=.log); rm -f $@; exit 1; }
	@grep -h -E '^(STAGE|FLOORPLAN|SCAN|CHAIN|PINROW)' $(@:.odb=.log)
endef

$(MCA_BUILD)/2_floorplan.odb: $(MCA_BUILD)/2_floorplan.hash
	$(call stage,floorplan.tcl,$(MCA_BUILD)/1_synth.odb)

$(MCA_BUILD)/3_scan.odb: $(MCA_BUILD)/3_scan.hash
	$(call stage,scan_insert.tcl,$(MCA_BUILD)/2_floorplan.odb)

$(MCA_BUILD)/4_pdn.odb: $(MCA_BUILD)/4_pdn.hash
	$(call stage,pdn.tcl,$(MCA_BUILD)/3_scan.odb)

$(MCA_BUILD)/5_place.odb: $(MCA_BUILD)/5_place.hash
	$(call stage,place.tcl,$(MCA_BUILD)/4_pdn.odb)
	@grep -h -E '^(worst slack|tns)' $(@:.odb=.log)

# CHECKS AND ESTIMATES
# The same database with a ring macro moved into the keep-out must fail.
check-floorplan-fails: $(MCA_BUILD)/5_place.odb
	python3 $(MCA_ROOT)/scripts/check_floorplan.py $< keepout > $(MCA_BUILD)/check_floorplan_fails.log; \
	  test $$? -eq 1 && grep 'lies in the keep-out' $(MCA_BUILD)/check_floorplan_fails.log

congestion: $(MCA_BUILD)/5_place.odb
	MCA_IN=$< MCA_OUT=$(MCA_BUILD)/5_congestion MCA_SDC=$(MCA_SDC) $(OPENROAD) $(FLOW_DIR)/congestion.tcl \
	  > $(MCA_BUILD)/5_congestion.log 2>&1 || { tail -20 $(MCA_BUILD)/5_congestion.log; exit 1; }
	@grep -h -A9 'GRT-0096' $(MCA_BUILD)/5_congestion.log

flow-report:
	@grep -h '^STAGE' $(MCA_BUILD)/*.log
