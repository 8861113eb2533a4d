SRAM_BUILD := build/sram
SRAM_THREADS := 3
SRAM_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib
SRAM_DUTY_BIN := $(SRAM_BUILD)/duty/obj/sram_duty_tb
SRAM_CLOCK := $(SRAM_BUILD)/clock
SRAM_BROKEN := $(SRAM_BUILD)/unreset

# the bench's Verilator options, on three threads
SRAM_VERILATOR = $(subst -j $(TB_THREADS),-j $(SRAM_THREADS),$(TB_VERILATOR))

.PHONY: sram-duty sram-clock sram-clock-selftest

# SRAM enable duty beside the workload run, and the SRAM power that it implies with the clock gates
$(SRAM_DUTY_BIN): $(TB_RTL) $(TB_MODELS) $(TB_BENCH) tb/sram/sram_duty_tb.v
	@test -n "$(filter %/tmr.v,$(TB_RTL))" || { echo "rtl/tmr.v is missing"; exit 1; }
	@mkdir -p $(SRAM_BUILD)/duty
	$(SRAM_VERILATOR) --top-module sram_duty_tb --Mdir $(SRAM_BUILD)/duty/obj -o sram_duty_tb $(TB_RTL) $(TB_MODELS) $(TB_BENCH) \
	  tb/sram/sram_duty_tb.v > $(SRAM_BUILD)/duty/build.log 2>&1 || { grep -m 5 '%Error' $(SRAM_BUILD)/duty/build.log; exit 1; }

sram-duty: $(SRAM_DUTY_BIN) tb/sram/sram_power.py
	@test -f $(SRAM_LIBERTY) || { echo "sram-duty: FAIL, no $(SRAM_LIBERTY)"; exit 1; }
	@./$(SRAM_DUTY_BIN) $(TB_ARGS_workload) +period_ns=$(TB_PERIOD) > $(SRAM_BUILD)/duty/workload.log 2>&1; code=$$?; \
	  grep -h -e '^workload: ' -e '^FIGURE ' -e '^BENCH ' -e '^SRAMDUTY ' $(SRAM_BUILD)/duty/workload.log; \
	  if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $(SRAM_BUILD)/duty/workload.log || grep -q 'BENCH FAIL' $(SRAM_BUILD)/duty/workload.log; \
	  then echo "sram-duty: FAIL, the workload run did not pass, see $(SRAM_BUILD)/duty/workload.log"; exit 1; fi; \
	  if ! grep -q '^SRAMDUTY counted 9 SRAMs' $(SRAM_BUILD)/duty/workload.log; \
	  then echo "sram-duty: FAIL, no count of the nine SRAMs, see $(SRAM_BUILD)/duty/workload.log"; exit 1; fi
	@python3 tb/sram/sram_power.py $(SRAM_BUILD)/duty/workload.log $(SRAM_LIBERTY) signoff/tmr.limits.toml \
	  | tee $(SRAM_BUILD)/duty/power.log; exit $${PIPESTATUS[0]}

# every SRAM's ce, gate enable and macro clock known after the core reset, and no write on an unknown clock
SRAM_CLOCK_RUN = mkdir -p $(2) && iverilog -g2012 -o $(2)/sram_clock_tb -s sram_clock_tb tb/sram/sram_clock_tb.v $(1) $(TB_MODELS) \
  > $(2)/build.log 2>&1 || { head -n 5 $(2)/build.log; exit 1; }; vvp -n $(2)/sram_clock_tb > $(2)/run.log 2>&1; \
  macros=$$(grep -c '\.scope module, "[^"]*" "fakeram7_64x256"' $(2)/sram_clock_tb); \
  grep -q "^sramclock: $$macros SRAMs monitored" $(2)/run.log \
  || echo "SRAMCLOCK FAIL the design has $$macros fakeram7_64x256 instances, the bench monitors others" >> $(2)/run.log; \
  grep -h '^sramclock: ' $(2)/run.log; grep -h '^SRAMCLOCK' $(2)/run.log || echo "no verdict, see $(2)/run.log"

sram-clock: $(TB_RTL) $(TB_MODELS) tb/sram/sram_clock_tb.v
	@test -n "$(filter %/tmr.v,$(TB_RTL))" || { echo "rtl/tmr.v is missing"; exit 1; }
	@$(call SRAM_CLOCK_RUN,$(TB_RTL),$(SRAM_CLOCK)); grep -q '^SRAMCLOCK PASS' $(SRAM_CLOCK)/run.log \
	  && ! grep -q '^SRAMCLOCK FAIL' $(SRAM_CLOCK)/run.log

# the check must find the template SRAM's ce unknown on a copy whose template reader has no reset
sram-clock-selftest: tb/sram/unreset_ce.patch $(TB_RTL) $(TB_MODELS) tb/sram/sram_clock_tb.v
	@rm -rf $(SRAM_BROKEN) && mkdir -p $(SRAM_BROKEN) && cp -r rtl $(SRAM_BROKEN)/rtl
	patch -s -p1 -d $(SRAM_BROKEN) < tb/sram/unreset_ce.patch
	@$(call SRAM_CLOCK_RUN,$(SRAM_BROKEN)/rtl/*.v,$(SRAM_BROKEN)/run); \
	  if grep -q '^SRAMCLOCK FAIL' $(SRAM_BROKEN)/run/run.log \
	    && grep -q '^sramclock: u_template_queue.u_template_memory at .*: ce unknown after the reset edge' $(SRAM_BROKEN)/run/run.log; \
	  then echo "sram-clock-selftest: pass, the check found the template SRAM's ce unknown without the reset"; \
	  else echo "sram-clock-selftest: FAIL, the check did not find the template SRAM's ce unknown without the reset"; exit 1; fi
