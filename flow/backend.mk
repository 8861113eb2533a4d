# back end: clock tree, routing, finishing and hand-off views
# content_stamp, run_logged, FORCE and the front-end variables come from flow/flow.mk, included first
ifndef content_stamp
$(error flow/backend.mk needs flow/flow.mk included before it)
endif

BACKEND_THREADS := 8

# where the final layout comes from: the release archive (flow/archive.mk), or the stages of this flow
LAYOUT_FROM ?= flow
ifeq ($(filter $(LAYOUT_FROM),archive flow),)
$(error LAYOUT_FROM must be archive or flow, not $(LAYOUT_FROM))
endif
BACKEND_OPENROAD := FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(BACKEND_THREADS) openroad -exit -no_splash -threads $(BACKEND_THREADS)
VIEWS_DIR := $(or $(VIEWS),build/views)
BACKEND_CHECKS := $(FLOW_BUILD)/checks

CTS_INPUTS := $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/report.tcl $(FLOW_SETUP) $(FUNC_SDC)
ROUTE_INPUTS := $(FLOW_BUILD)/5_cts.odb flow/route.tcl $(FLOW_SETUP) $(FUNC_SDC)
ECO_INPUTS := $(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route.spef flow/eco.tcl flow/eco_clock.tcl flow/eco_join_cuts.py flow/eco_cells.tcl $(FLOW_SETUP) $(FUNC_SDC)
FINISH_INPUTS := $(FLOW_BUILD)/5_eco.odb flow/finish.tcl flow/report.tcl $(FLOW_SETUP) $(FUNC_SDC)
VIEWS_INPUTS := $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds flow/views.tcl $(FLOW_SETUP) $(FUNC_SDC) sdc/tmr_shift.sdc sdc/tmr_func_boundary.sdc sdc/tmr_shift_boundary.sdc

.PHONY: layout-picture cts route eco finish views final-check backend-checks backend-checks-selftest scan-shift-selftest check-clocks check-engine-loops check-slvt scan-shift

cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
finish: $(FLOW_BUILD)/6_final.gds
views: $(VIEWS_DIR)/tmr.lef

$(FLOW_BUILD)/5_cts.stamp: $(FLOW_BUILD)/4_place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS))

# the tree is held to the clock check on placement parasitics, at the typical corner too, before
# anything is routed
$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/5_cts.stamp
	$(call run_logged,$(BACKEND_OPENROAD) flow/cts.tcl,5_cts)
	@grep "^cts: after repair\|^cts: worst clock-pin\|^cts: .* leaf buffers added" $(FLOW_BUILD)/5_cts.log
	@cat $(FLOW_BUILD)/reports/5_cts_summary.txt
	@DATABASE=$@ PARASITICS=placement CHECKS=$(FLOW_BUILD)/checks_cts $(BACKEND_OPENROAD) scripts/check_clocks.tcl \
	  > $(FLOW_BUILD)/5_cts_clocks.log 2>&1 || { grep "^check_clocks\|^Error" $(FLOW_BUILD)/5_cts_clocks.log | tail -20; rm -f $@; exit 1; }
	@grep "clock-pin slew worst" $(FLOW_BUILD)/5_cts_clocks.log

$(FLOW_BUILD)/5_route.stamp: $(FLOW_BUILD)/5_cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.stamp
	$(call run_logged,$(BACKEND_OPENROAD) flow/route.tcl,5_route)
	@grep "^route:" $(FLOW_BUILD)/5_route.log

$(FLOW_BUILD)/5_route.spef: $(FLOW_BUILD)/5_route.odb
	@test -s $@ || { echo "flow: $@ was not written"; exit 1; }

# the router's leftover markers and the last timing misses, mended on the routed database
$(FLOW_BUILD)/5_eco.stamp: $(FLOW_BUILD)/5_route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.stamp
	@rm -f $@
	$(call run_logged,$(BACKEND_OPENROAD) flow/eco.tcl,5_eco)
	@grep "^eco:" $(FLOW_BUILD)/5_eco.log
	$(call run_logged,openroad -exit -no_splash -threads 1 -python flow/eco_join_cuts.py $(FLOW_BUILD)/5_eco_swaps.odb $(FLOW_BUILD)/5_eco_joined.odb $(FLOW_BUILD)/reports/5_eco_cut_pins.txt,5_eco_join)
	@grep "^eco join: [0-9]" $(FLOW_BUILD)/5_eco_join.log && grep -q "cut ends on pins joined" $(FLOW_BUILD)/5_eco_join.log
	$(call run_logged,$(BACKEND_OPENROAD) flow/eco_cells.tcl,5_eco_cells)
	@grep "^eco cells:" $(FLOW_BUILD)/5_eco_cells.log

# the final layout: the released layout reopened from its archive (LAYOUT_FROM = archive, whose
# rules are in flow/archive.mk), or built by the stages above from the RTL (LAYOUT_FROM = flow)
ifneq ($(LAYOUT_FROM),archive)
$(FLOW_BUILD)/6_final.stamp: $(FLOW_BUILD)/5_eco.odb FORCE
	$(call content_stamp,$(FINISH_INPUTS))

# one run writes the database, DEF, netlist and GDS
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.stamp
	$(call run_logged,$(BACKEND_OPENROAD) flow/finish.tcl,6_final)
	@grep "^finish" $(FLOW_BUILD)/6_final.log
endif

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.spef: $(FLOW_BUILD)/6_final.odb
	@test -s $@ || { echo "flow: $@ was not written"; exit 1; }

# views: one session for each mode and corner, then the abstract, which heads the SDC views with
# the insertion delay that the timing sessions measured
$(VIEWS_DIR)/views.stamp: $(FLOW_BUILD)/6_final.odb FORCE
	$(call content_stamp,$(VIEWS_INPUTS))

$(VIEWS_DIR)/tmr.lef: $(VIEWS_DIR)/views.stamp
	$(call run_logged,VIEWS=$(VIEWS_DIR) VIEW=func_SS $(BACKEND_OPENROAD) flow/views.tcl,7_views_func_SS)
	$(call run_logged,VIEWS=$(VIEWS_DIR) VIEW=func_FF $(BACKEND_OPENROAD) flow/views.tcl,7_views_func_FF)
	$(call run_logged,VIEWS=$(VIEWS_DIR) VIEW=shift_SS $(BACKEND_OPENROAD) flow/views.tcl,7_views_shift_SS)
	$(call run_logged,VIEWS=$(VIEWS_DIR) VIEW=shift_FF $(BACKEND_OPENROAD) flow/views.tcl,7_views_shift_FF)
	$(call run_logged,VIEWS=$(VIEWS_DIR) VIEW=abstract $(BACKEND_OPENROAD) flow/views.tcl,7_views_abstract)
	@grep -h "^views:" $(addprefix $(FLOW_BUILD)/7_views_,$(addsuffix .log,func_SS func_FF shift_SS shift_FF abstract))
	@ls $(VIEWS_DIR)

# the views read back as the parent level reads them, and the read-back's own test on bad copies
.PHONY: read-views read-views-selftest

read-views:
	VIEWS=$(VIEWS_DIR) CHECKS=$(BACKEND_CHECKS)/read_views openroad -exit -no_splash -threads 1 scripts/read_views.tcl

read-views-selftest:
	SELFTEST=1 VIEWS=$(VIEWS_DIR) CHECKS=$(BACKEND_CHECKS)/read_views_selftest openroad -exit -no_splash -threads 1 scripts/read_views.tcl

# the project's own checks on the final layout
# the floorplan check of the placed design, run again on the routed one
final-check: $(FLOW_BUILD)/6_final.odb
	DATABASE=$(FLOW_BUILD)/6_final.odb $(BACKEND_OPENROAD) scripts/check_floorplan.tcl

backend-checks: check-clocks check-engine-loops check-slvt scan-shift

# each of the three timing and cell checks must fail on its bad inputs
backend-checks-selftest: $(FLOW_BUILD)/6_final.odb
	FLOW_BUILD=$(FLOW_BUILD) CHECKS=$(BACKEND_CHECKS) THREADS=$(BACKEND_THREADS) scripts/check_selftest.sh

check-clocks: $(FLOW_BUILD)/6_final.odb
	FLOW_BUILD=$(FLOW_BUILD) CHECKS=$(BACKEND_CHECKS) openroad -exit -no_splash -threads $(BACKEND_THREADS) scripts/check_clocks.tcl

check-engine-loops: $(FLOW_BUILD)/6_final.odb
	FLOW_BUILD=$(FLOW_BUILD) CHECKS=$(BACKEND_CHECKS) openroad -exit -no_splash -threads $(BACKEND_THREADS) scripts/check_engine_loops.tcl

check-slvt: $(FLOW_BUILD)/6_final.odb
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_splash scripts/check_slvt.tcl

scan-shift: $(FLOW_BUILD)/6_final.v
	scripts/scan_shift/run.sh $(FLOW_BUILD)/6_final.v $(BACKEND_CHECKS)/scan_shift

# the shift check must fail on a missing or cut netlist, a missing kit and four broken chains
scan-shift-selftest: $(FLOW_BUILD)/6_final.v
	scripts/scan_shift/selftest.sh $(FLOW_BUILD)/6_final.v $(BACKEND_CHECKS)/scan_shift_selftest

# the README's picture of the routed block, reduced to a small palette image
layout-picture: $(FLOW_BUILD)/6_final.png
	convert $< -resize 600x600 -colors 64 -set comment "generated by make layout-picture with flow/image.tcl from the final database" PNG8:doc/layout.png

# the ECO's join of cut wires on a bad input: one wire with a patch left out must fail the round
# trip, and a joined piece one unit short must fail the cover comparison. It needs a database
# with cut ends to join, the ECO's first part, build/flow/5_eco_swaps.odb: on the released layout
# the cover test finds no joined piece to shorten and fails
ECO_JOIN_SELFTEST_DATABASE ?= $(FLOW_BUILD)/5_eco_swaps.odb
.PHONY: eco-join-selftest
eco-join-selftest:
	@test -s $(ECO_JOIN_SELFTEST_DATABASE) || { echo "eco-join-selftest: $(ECO_JOIN_SELFTEST_DATABASE) is missing"; exit 1; }
	@for mode in roundtrip cover; do \
	  ECO_JOIN_SELFTEST=$$mode openroad -exit -no_splash -threads 1 -python flow/eco_join_cuts.py \
	    $(ECO_JOIN_SELFTEST_DATABASE) $(FLOW_BUILD)/eco_join_selftest.odb $(FLOW_BUILD)/eco_join_selftest.txt \
	    > $(FLOW_BUILD)/eco_join_selftest_$$mode.log 2>&1 || { tail -5 $(FLOW_BUILD)/eco_join_selftest_$$mode.log; exit 1; }; \
	  grep "^eco join selftest" $(FLOW_BUILD)/eco_join_selftest_$$mode.log || exit 1; \
	done
