# power of a routed database on the workload's activity, at the typical corner
# any stage's output can be read: POWER_DATABASE, POWER_SPEF and POWER_NETLIST name its files, and
# an empty POWER_NETLIST has the netlist written from the database
POWER_DATABASE ?= $(FLOW_BUILD)/6_final.odb
POWER_NETLIST ?= $(FLOW_BUILD)/6_final.v
POWER_SPEF ?= $(FLOW_BUILD)/6_final.spef
POWER_RUN ?= $(basename $(notdir $(POWER_DATABASE)))
POWER_BUILD ?= $(FLOW_BUILD)/power
POWER_THREADS ?= 4
POWER_PERIOD ?= $(TB_PERIOD)
POWER_SCOPE := power_tb/bench/dut

POWER_WORK := $(POWER_BUILD)/$(POWER_RUN)
POWER_ACTIVITY := $(POWER_WORK)/workload.saif
POWER_SIM_NETLIST := $(or $(POWER_NETLIST),$(POWER_WORK)/database.v)
POWER_OPENROAD := openroad -exit -no_splash -threads $(POWER_THREADS)
POWER_ENV = FLOW_BUILD=$(POWER_WORK) FLOW_THREADS=$(POWER_THREADS) POWER_DATABASE=$(POWER_DATABASE) \
  POWER_SPEF=$(POWER_SPEF) POWER_NETLIST=$(POWER_SIM_NETLIST) POWER_SCOPE=$(POWER_SCOPE) POWER_RUN=$(POWER_RUN)

.PHONY: power power-selftest

$(POWER_WORK)/database.v: $(POWER_DATABASE)
	@mkdir -p $(@D)
	@echo "read_db $(POWER_DATABASE); write_verilog $@" | $(POWER_OPENROAD) > $(POWER_WORK)/database_netlist.log 2>&1 \
	  || { tail $(POWER_WORK)/database_netlist.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "power: no netlist written from $(POWER_DATABASE)"; exit 1; }

$(POWER_ACTIVITY): $(POWER_SIM_NETLIST) scripts/power/activity.sh scripts/power/power_tb.v $(wildcard tb/*.v tb/models/*.v scripts/models/*.v)
	@test -n "$(POWER_PERIOD)" || { echo "power: POWER_PERIOD is not set"; exit 1; }
	@scripts/power/activity.sh $(POWER_SIM_NETLIST) $(POWER_WORK) $(POWER_PERIOD) $(POWER_THREADS)

power: $(POWER_ACTIVITY) flow/power.tcl
	@mkdir -p $(POWER_WORK)/reports
	@$(POWER_ENV) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_REPORTS=$(POWER_WORK)/reports \
	  $(POWER_OPENROAD) flow/power.tcl > $(POWER_WORK)/power.log 2>&1 || { grep -v '^\[WARNING' $(POWER_WORK)/power.log | tail -20; exit 1; }
	@grep "^power:" $(POWER_WORK)/power.log

# the step must fail on each bad input: a missing parasitics file, one without every hundredth net,
# an activity file cut short, one from another scope, one without every tenth cell and one
# simulated at twice the period
POWER_FAULTS := $(POWER_WORK)/faults
power-selftest: $(POWER_ACTIVITY) flow/power.tcl
	@rm -rf $(POWER_FAULTS) && mkdir -p $(POWER_FAULTS)
	@awk '/^\*D_NET / { net++; skip = (net % 100 == 0) } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(POWER_SPEF) > $(POWER_FAULTS)/hundredth.spef
	@head -c 2000000 $(POWER_ACTIVITY) > $(POWER_FAULTS)/cut.saif
	@awk '/^    \(INSTANCE / { cell++; skip = (cell % 10 == 0) } skip && /^    \)$$/ { skip = 0; next } !skip' \
	  $(POWER_ACTIVITY) > $(POWER_FAULTS)/tenth.saif
	@awk '/^\(DURATION / { sub(/[0-9]+/, $$2 * 2) } { print }' $(POWER_ACTIVITY) > $(POWER_FAULTS)/slow.saif
	@failed=""; \
	for fault in "spef:$(POWER_ACTIVITY):$(POWER_SCOPE):is missing" \
	    "hundredth:$(POWER_ACTIVITY):$(POWER_SCOPE):does not cover" \
	    "cut:$(POWER_FAULTS)/cut.saif:$(POWER_SCOPE):STA-" \
	    "scope:$(POWER_ACTIVITY):tmr_tb/dut:is not in" \
	    "tenth:$(POWER_FAULTS)/tenth.saif:$(POWER_SCOPE):unannotated, above 1%" \
	    "slow:$(POWER_FAULTS)/slow.saif:$(POWER_SCOPE):clk period differs"; do \
	  IFS=: read -r name activity scope says <<< "$$fault"; \
	  spef=$(POWER_SPEF); [ $$name = spef ] && spef=$(POWER_FAULTS)/missing.spef; \
	  [ $$name = hundredth ] && spef=$(POWER_FAULTS)/hundredth.spef; \
	  $(POWER_ENV) POWER_SPEF=$$spef POWER_ACTIVITY=$$activity POWER_SCOPE=$$scope POWER_REPORTS=$(POWER_FAULTS)/$$name \
	    $(POWER_OPENROAD) flow/power.tcl > $(POWER_FAULTS)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$says" $(POWER_FAULTS)/$$name.log; then \
	    echo "power-selftest: $$name fails as it must: $$(grep -m 1 -e 'FAIL' -e 'ERROR' $(POWER_FAULTS)/$$name.log)"; \
	  else echo "power-selftest: $$name FAIL, exit $$status, '$$says' not seen in $(POWER_FAULTS)/$$name.log"; failed="$$failed $$name"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "power-selftest: FAIL,$$failed"; exit 1; fi; \
	echo "power-selftest: pass, the step failed on each of the six bad inputs"
