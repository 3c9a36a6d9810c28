PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
ROUTING_OVERLAY = $(MCA_ROOT)/build/overlay/grade_routing.tcl
BACKEND_TCL = $(FLOW_DIR)/common.tcl $(FLOW_DIR)/backend.tcl

.PHONY: cts route eco trunks finish gds

cts: $(MCA_BUILD)/6_cts.odb
route: $(MCA_BUILD)/7_route.odb
eco: $(MCA_BUILD)/8_eco.odb
trunks: $(MCA_BUILD)/8_trunks.odb
finish: $(MCA_BUILD)/9_final.odb
gds: $(MCA_BUILD)/9_final.gds

# INPUT HASHES
$(MCA_BUILD)/6_cts.hash: $(MCA_BUILD)/5_place.odb $(OVERLAY) FORCE
	$(call input_hash,$(MCA_BUILD)/5_place.odb $(MCA_SDC) $(OVERLAY) $(ROUTING_OVERLAY) $(BACKEND_TCL) $(FLOW_DIR)/cts.tcl)
$(MCA_BUILD)/7_route.hash: $(MCA_BUILD)/6_cts.odb FORCE
	$(call input_hash,$(MCA_BUILD)/6_cts.odb $(MCA_SDC) $(OVERLAY) $(ROUTING_OVERLAY) $(BACKEND_TCL) $(FLOW_DIR)/route.tcl)
$(MCA_BUILD)/8_trunks.hash: $(MCA_BUILD)/7_route.odb FORCE
	$(call input_hash,$(MCA_BUILD)/7_route.odb $(MCA_SDC) $(OVERLAY) $(ROUTING_OVERLAY) $(BACKEND_TCL) $(FLOW_DIR)/trunks.tcl $(FLOW_DIR)/hold.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_round.sh)
$(MCA_BUILD)/8_eco.hash: $(MCA_BUILD)/8_trunks.odb FORCE
	$(call input_hash,$(MCA_BUILD)/8_trunks.odb $(MCA_BUILD)/8_trunks_slow.spef $(MCA_BUILD)/8_trunks_fast.spef $(MCA_SDC) $(OVERLAY) $(ROUTING_OVERLAY) $(BACKEND_TCL) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_round.sh $(FLOW_DIR)/hold.tcl $(FLOW_DIR)/trunks.tcl)
$(MCA_BUILD)/9_final.hash: $(MCA_BUILD)/8_eco.odb FORCE
	$(call input_hash,$(MCA_BUILD)/8_eco.odb $(MCA_SDC) $(OVERLAY) $(BACKEND_TCL) $(FLOW_DIR)/finish.tcl)
$(MCA_BUILD)/9_final.gds.hash: $(MCA_BUILD)/9_final.odb FORCE
	$(call input_hash,$(MCA_BUILD)/9_final.def $(FLOW_DIR)/gds.py)

# OPENROAD STAGES
define backend_stage
	MCA_IN=$(2) MCA_OUT=$@ MCA_SDC=$(MCA_SDC) $(OPENROAD) $(FLOW_DIR)/$(1) > $(@:.odb=.log) 2>&1 \
	  || { tail -20 $(@:.odb=.log); rm -f $@; exit 1; }
	@grep -h -E '^(STAGE|TIMING|CLOCK|TRUNK|ECO|ANTENNA)' $(@:.odb=.log)
endef

$(MCA_BUILD)/6_cts.odb: $(MCA_BUILD)/6_cts.hash
	$(call backend_stage,cts.tcl,$(MCA_BUILD)/5_place.odb)

$(MCA_BUILD)/7_route.odb: $(MCA_BUILD)/7_route.hash
	$(call backend_stage,route.tcl,$(MCA_BUILD)/6_cts.odb)

# TRUNK ACCESS
# Trunks that the router still joins to their pins over Metal2 or Metal3
# are routed again, every other net held (flow/trunks.tcl): each round's
# access pass takes a group of them whose pin windows lie apart, and up to
# sixteen repair passes route the nets in its violations again, a trunk only
# within its windows. A round whose repairs do not come clean is dropped
# and ends the loop, as does a round with no trunk left; there are eight
# rounds at most. The stage runs on the routed database, ahead of the ECO,
# so that the ECO repairs what its routing changes; it ends with an antenna
# pass and an extraction, which the ECO's first round reads.
TRUNK_ROUNDS = 8
TRUNK_REPAIRS = 16

$(MCA_BUILD)/8_trunks.odb: $(MCA_BUILD)/8_trunks.hash
	rm -f $(MCA_BUILD)/8_trunks_round*
	@last=$(MCA_BUILD)/7_route; \
	for round in $$(seq 1 $(TRUNK_ROUNDS)); do \
	  out=$(MCA_BUILD)/8_trunks_round$$round; \
	  MCA_TRUNK_PASS=access MCA_IN=$$last.odb MCA_OUT=$${out}_access.odb MCA_SDC=$(MCA_SDC) \
	    $(OPENROAD) $(FLOW_DIR)/trunks.tcl > $${out}_access.log 2>&1 || { tail -20 $${out}_access.log; exit 1; }; \
	  grep -h '^TRUNK' $${out}_access.log | sed "s/^/round $$round: /"; \
	  if grep -q '^TRUNK access pass: 0 of' $${out}_access.log; then break; fi; \
	  previous=$${out}_access; clean=0; \
	  for repair in $$(seq 1 $(TRUNK_REPAIRS)); do \
	    MCA_TRUNK_PASS=repair MCA_IN=$$previous.odb MCA_OUT=$${out}_repair$$repair.odb MCA_SDC=$(MCA_SDC) \
	      $(OPENROAD) $(FLOW_DIR)/trunks.tcl > $${out}_repair$$repair.log 2>&1 || { tail -20 $${out}_repair$$repair.log; exit 1; }; \
	    grep -h '^TRUNK' $${out}_repair$$repair.log | sed "s/^/round $$round repair $$repair: /"; \
	    previous=$${out}_repair$$repair; \
	    if grep -q '^TRUNK clean' $$previous.log; then clean=1; break; fi; \
	  done; \
	  if [ $$clean = 0 ]; then echo "TRUNK round $$round: repairs not clean, round dropped"; break; fi; \
	  last=$$previous; \
	done; \
	OPENROAD="$(OPENROAD)" FLOW_DIR=$(FLOW_DIR) MCA_SDC=$(MCA_SDC) sh $(FLOW_DIR)/eco_round.sh $$last $(MCA_BUILD)/8_trunks_round_antennas antennas \
	  | sed "s/^/antennas: /"; \
	MCA_ECO_PASS=extract MCA_REPORT_STAGE=trunks MCA_IN=$(MCA_BUILD)/8_trunks_round_antennas.odb MCA_OUT=$(MCA_BUILD)/8_trunks_round_extract.odb MCA_SDC=$(MCA_SDC) \
	  $(OPENROAD) $(FLOW_DIR)/eco.tcl > $(MCA_BUILD)/8_trunks_round_extract.log 2>&1 || { tail -20 $(MCA_BUILD)/8_trunks_round_extract.log; exit 1; }; \
	grep -h -E '^(TIMING|ANTENNA)' $(MCA_BUILD)/8_trunks_round_extract.log; \
	cp $(MCA_BUILD)/8_trunks_round_extract.odb $@ && cp $(MCA_BUILD)/8_trunks_round_extract_slow.spef $(MCA_BUILD)/8_trunks_slow.spef \
	  && cp $(MCA_BUILD)/8_trunks_round_extract_fast.spef $(MCA_BUILD)/8_trunks_fast.spef \
	  && cat $(MCA_BUILD)/8_trunks_round*.log > $(MCA_BUILD)/8_trunks.log

# ECO LOOP
# Each round, from the trunk stage's database on, repairs what the last
# extraction shows and routes only the nets that it changed, with every
# other net held (flow/eco_round.sh). A round with nothing to repair ends
# the loop, and the last routed round becomes the ECO's database; there
# are four rounds at most.
ECO_ROUNDS = 4

$(MCA_BUILD)/8_eco.odb: $(MCA_BUILD)/8_eco.hash
	rm -f $(MCA_BUILD)/8_eco_round*
	@last=$(MCA_BUILD)/8_trunks; converged=0; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  out=$(MCA_BUILD)/8_eco_round$$round; \
	  OPENROAD="$(OPENROAD)" FLOW_DIR=$(FLOW_DIR) MCA_SDC=$(MCA_SDC) sh $(FLOW_DIR)/eco_round.sh $$last $$out > $$out.lines \
	    || { cat $$out.lines; exit 1; }; \
	  sed "s/^/round $$round: /" $$out.lines; \
	  if grep -q '^ECO converged' $${out}_repair.log; then converged=1; break; fi; \
	  last=$$out; \
	done; \
	if [ $$converged = 0 ]; then echo "ECO: stopped after $(ECO_ROUNDS) rounds, none of which began with nothing to repair; the last round's own figures are above"; fi; \
	cp $$last.odb $@ && cp $${last}_slow.spef $(MCA_BUILD)/8_eco_slow.spef && cp $${last}_fast.spef $(MCA_BUILD)/8_eco_fast.spef \
	  && cat $(MCA_BUILD)/8_eco_round*.log > $(MCA_BUILD)/8_eco.log

$(MCA_BUILD)/9_final.odb: $(MCA_BUILD)/9_final.hash
	$(call backend_stage,finish.tcl,$(MCA_BUILD)/8_eco.odb)

# GDS
# KLayout streams the DEF with the kit's layer map and merges the standard
# cells' and the SRAMs' layouts.
$(MCA_BUILD)/9_final.gds: $(MCA_BUILD)/9_final.gds.hash
	klayout -zz -r $(FLOW_DIR)/gds.py -rd design=mca -rd def_file=$(MCA_BUILD)/9_final.def -rd out_file=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/lef/$(m).lef)" \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/gds/$(m).gds)" \
	  > $(MCA_BUILD)/9_final.gds.log 2>&1 || { tail -20 $(MCA_BUILD)/9_final.gds.log; rm -f $@; exit 1; }
	@grep -h -E '^(GDS|ERROR)' $(MCA_BUILD)/9_final.gds.log
