MCA_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR ?= $(MCA_ROOT)/flow
MCA_BUILD ?= $(MCA_ROOT)/build/mca
OVERLAY ?= $(MCA_ROOT)/build/overlay/grade_timing.tcl
OPENROAD ?= openroad -exit -no_init -threads 4
export MCA_ROOT

FINAL = $(MCA_BUILD)/9_final
VIEWS = $(MCA_BUILD)/views
VIEWS_LOG = $(MCA_BUILD)/views_log
VIEWS_SDC = $(MCA_ROOT)/constraints/mca_func.sdc
VIEWS_CONSTRAINTS = $(VIEWS_SDC) $(wildcard $(MCA_ROOT)/constraints/mca_*.tcl) $(OVERLAY)

.PHONY: views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-pins

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc views-pins
views-gds: $(VIEWS)/mca.gds
views-lef: $(VIEWS)/mca.lef
views-liberty: $(VIEWS)/mca_slow.lib $(VIEWS)/mca_fast.lib $(VIEWS)/mca_slow_min.lib $(VIEWS)/mca_fast_min.lib
views-netlist: $(VIEWS)/mca.v $(VIEWS)/mca.pg.v
views-spef: $(VIEWS)/mca_slow.spef $(VIEWS)/mca_fast.spef
views-sdc: $(VIEWS)/mca.sdc
views-pins: $(VIEWS)/mca.pins.csv

# FINISH OUTPUTS
# finish.tcl writes these beside the database.
$(FINAL).v $(FINAL)_slow.spef $(FINAL)_fast.spef: $(FINAL).odb ;

# COPIES
define copy_view
	@mkdir -p $(@D)
	cp $< $@ || { rm -f $@; exit 1; }
endef

$(VIEWS)/mca.gds: $(FINAL).gds
	$(copy_view)

$(VIEWS)/mca.v: $(FINAL).v
	$(copy_view)

$(VIEWS)/mca_%.spef: $(FINAL)_%.spef
	$(copy_view)

# OPENROAD VIEWS
define openroad_view
	@mkdir -p $(@D) $(VIEWS_LOG)
	MCA_VIEW=$(1) MCA_CORNER=$(2) MCA_IN=$(FINAL).odb MCA_OUT=$@ MCA_SDC=$(VIEWS_SDC) \
	  $(OPENROAD) $(FLOW_DIR)/views.tcl > $(VIEWS_LOG)/$(@F).log 2>&1 \
	  || { tail -20 $(VIEWS_LOG)/$(@F).log; rm -f $@; exit 1; }
	@grep -h '^VIEW' $(VIEWS_LOG)/$(@F).log || true
endef

$(VIEWS)/mca.lef: $(FINAL).odb $(FLOW_DIR)/views.tcl
	$(call openroad_view,lef)

$(VIEWS)/mca.pg.v: $(FINAL).odb $(FLOW_DIR)/views.tcl
	$(call openroad_view,netlist)

$(VIEWS)/mca.pins.csv: $(FINAL).odb $(FLOW_DIR)/views.tcl
	$(call openroad_view,pins)

$(VIEWS)/mca.sdc: $(FINAL).odb $(FINAL)_slow.spef $(FINAL)_fast.spef $(VIEWS_CONSTRAINTS) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl
	$(call openroad_view,sdc)

$(VIEWS)/mca_%.lib: $(FINAL).odb $(FINAL)_%.spef $(VIEWS_CONSTRAINTS) $(FLOW_DIR)/views.tcl
	$(call openroad_view,liberty,$*)

# The min library of a corner, for early paths (read_liberty -min).
$(VIEWS)/mca_%_min.lib: $(FINAL).odb $(FINAL)_%.spef $(VIEWS_CONSTRAINTS) $(FLOW_DIR)/views.tcl
	$(call openroad_view,liberty_min,$*)
