FLOW_BUILD := build/flow
export FLOW_BUILD
FLOW_THREADS := 8
export FLOW_THREADS
FLOW_RTL ?= $(sort $(wildcard rtl/*.v))
export FLOW_RTL

OPENROAD := openroad -exit -no_splash -threads $(FLOW_THREADS)
OPENROAD_IMAGE := QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(FLOW_THREADS)

FLOW_SETUP := flow/setup.tcl
FUNC_SDC := sdc/tmr_func.sdc

SYNTH_INPUTS := $(FLOW_RTL) flow/synth.tcl $(FLOW_SETUP)
FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_SETUP) $(FUNC_SDC)
PDN_INPUTS := $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_SETUP) $(FUNC_SDC)
SCAN_INPUTS := $(FLOW_BUILD)/3_pdn.odb flow/scan.tcl $(FLOW_SETUP) $(FUNC_SDC)
SPARES_INPUTS := $(FLOW_BUILD)/3_scan.odb flow/spares.tcl $(FLOW_SETUP) $(FUNC_SDC)
PLACE_INPUTS := $(FLOW_BUILD)/3_spares.odb flow/place.tcl flow/stitch.tcl flow/report.tcl $(FLOW_SETUP) $(FUNC_SDC)

# a stage reruns when the content of its inputs changes, whatever their dates
define content_stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(1) | sha256sum > $$new && if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# the run stops at the first failing command and shows the end of its log
define run_logged
	@echo "flow: $(2)"
	@$(1) > $(FLOW_BUILD)/$(2).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan pdn scan spares place place-check place-check-selftest flow-clean

# stamps are remade on every run but keep their date unless the hash changes; each make writes
# its own temporary file, since the sign-off runs two makes side by side
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
scan: $(FLOW_BUILD)/3_scan.odb
spares: $(FLOW_BUILD)/3_spares.odb
place: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.png

$(FLOW_BUILD)/1_synth.stamp: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.stamp
	@test -n "$(FLOW_RTL)" || { echo "flow: no RTL in rtl/"; exit 1; }
	$(call run_logged,yosys -c flow/synth.tcl,1_synth)
	@grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" $(FLOW_BUILD)/1_synth_stat.txt

$(FLOW_BUILD)/2_floorplan.stamp: $(FLOW_BUILD)/1_synth.v FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.stamp
	$(call run_logged,$(OPENROAD) flow/floorplan.tcl,2_floorplan)
	@grep "^floorplan:" $(FLOW_BUILD)/2_floorplan.log

$(FLOW_BUILD)/3_pdn.stamp: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$(PDN_INPUTS))

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/3_pdn.stamp
	$(call run_logged,$(OPENROAD) flow/pdn.tcl,3_pdn)

$(FLOW_BUILD)/3_scan.stamp: $(FLOW_BUILD)/3_pdn.odb FORCE
	$(call content_stamp,$(SCAN_INPUTS))

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.stamp
	$(call run_logged,$(OPENROAD) flow/scan.tcl,3_scan)
	@grep "^scan:" $(FLOW_BUILD)/3_scan.log

$(FLOW_BUILD)/3_spares.stamp: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call content_stamp,$(SPARES_INPUTS))

$(FLOW_BUILD)/3_spares.odb: $(FLOW_BUILD)/3_spares.stamp
	$(call run_logged,$(OPENROAD) flow/spares.tcl,3_spares)
	@grep "^spares:" $(FLOW_BUILD)/3_spares.log

$(FLOW_BUILD)/4_place.stamp: $(FLOW_BUILD)/3_spares.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_place.stamp
	$(call run_logged,$(OPENROAD) flow/place.tcl,4_place)
	@cat $(FLOW_BUILD)/reports/4_place_summary.txt

$(FLOW_BUILD)/%.png: $(FLOW_BUILD)/%.odb flow/image.tcl
	@rm -f $@
	@DATABASE=$< IMAGE=$@ $(OPENROAD_IMAGE) flow/image.tcl > $(FLOW_BUILD)/$*_image.log 2>&1
	@test -s $@ || { tail $(FLOW_BUILD)/$*_image.log; exit 1; }

place-check: $(FLOW_BUILD)/4_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# the check must fail on a copy of the placed design that breaks each kind of rule once
PLANTED := "FAIL keep-out holds" "FAIL pin res_valid" "FAIL template SRAM" "supply pins unconnected" \
  "FAIL chain 3 does not reach" "matches nothing" "check_setup gives" "differs from the frozen" "signal shapes above M7" \
  "flops, above 1000" "more than 8 apart" "FAIL farthest site" "numbers skip" "short of xnor2" \
  "not the group's tie net" "output Y drives" "has no tie cell" "listed as used but unused" \
  "drives net planted_unlisted_output (not listed as used)" "listed as used but not in the layout"
place-check-selftest: $(FLOW_BUILD)/4_place.odb
	@PLANT_FAULTS=1 $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/place_check_selftest.log 2>&1; \
	status=$$?; \
	missing=""; \
	for pattern in $(PLANTED); do \
	  grep -q "$$pattern" $(FLOW_BUILD)/place_check_selftest.log || missing="$$missing '$$pattern'"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missing" ]; then echo "place-check-selftest: pass, the check failed on every planted fault"; \
	else echo "place-check-selftest: FAIL, exit $$status, not seen:$$missing"; exit 1; fi

flow-clean:
	rm -rf $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/*.stamp $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/reports $(FLOW_BUILD)/liberty $(FLOW_BUILD)/faults
