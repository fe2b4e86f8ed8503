# SDRAM controller, prefetch buffers and scheduler

MEMORY_BUILD := $(abspath $(BUILD))/memory
MEMORY_RTL := rtl/sdram_ctrl.sv rtl/async_fifo.sv rtl/prefetch_buffer.sv rtl/scheduler.sv
MEMORY_TB := tb/unit/sdram_ctrl
MEMORY_SIM_FLAGS := --binary --timing --timescale 1ns/1ps --no-sched-zero-delay -j 8 -Wall \
	-Wno-BLKSEQ -Wno-PROCASSINIT -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
	-Wno-SYNCASYNCNET

# Each run names its testbench, sources and parameters. A run with an
# expected message is a planted fault and must fail with that message.
MEMORY_CONTROLLER := rtl/sdram_ctrl.sv $(MEMORY_TB)/sdram_model.sv $(MEMORY_TB)/tb_sdram_ctrl.sv
MEMORY_FIFO := rtl/async_fifo.sv $(MEMORY_TB)/tb_async_fifo.sv
MEMORY_SCHEDULER := rtl/scheduler.sv rtl/sdram_ctrl.sv rtl/async_fifo.sv rtl/prefetch_buffer.sv \
	$(MEMORY_TB)/sdram_model.sv $(MEMORY_TB)/tb_scheduler.sv

MEMORY_RESTART := rtl/sdram_ctrl.sv tb/models/sdram_part.sv tb/models/sdram_channel.sv \
	$(MEMORY_TB)/tb_sdram_restart.sv

MEMORY_PASS_RUNS := controller restart fifo scheduler scheduler_worst scheduler_forced scheduler_resets \
	scheduler_rephase
MEMORY_FAULT_RUNS := controller_trcd controller_latency restart_forget fifo_overrun scheduler_room \
	scheduler_parity

controller_TOP := tb_sdram_ctrl
controller_SOURCES := $(MEMORY_CONTROLLER)
controller_trcd_TOP := tb_sdram_ctrl
controller_trcd_SOURCES := $(MEMORY_CONTROLLER)
controller_trcd_FLAGS := -GFAULT=1
controller_trcd_EXPECT := tRCD violated
controller_latency_TOP := tb_sdram_ctrl
controller_latency_SOURCES := $(MEMORY_CONTROLLER)
controller_latency_FLAGS := -GFAULT=2
controller_latency_EXPECT := tb_sdram_ctrl ERROR at cycle [0-9]*: read

# The restart runs use the part model, which checks the refresh interval
restart_TOP := tb_sdram_restart
restart_SOURCES := $(MEMORY_RESTART)
restart_FLAGS := -Wno-fatal -Wno-MULTIDRIVEN
restart_forget_TOP := tb_sdram_restart
restart_forget_SOURCES := $(MEMORY_RESTART)
restart_forget_FLAGS := -Wno-fatal -Wno-MULTIDRIVEN -GFAULT=1
restart_forget_EXPECT := refresh interval violation

fifo_TOP := tb_async_fifo
fifo_SOURCES := $(MEMORY_FIFO)
fifo_overrun_TOP := tb_async_fifo
fifo_overrun_SOURCES := $(MEMORY_FIFO)
fifo_overrun_FLAGS := -GFAULT=1
fifo_overrun_EXPECT := tb_async_fifo ERROR at .*: read

scheduler_TOP := tb_scheduler
scheduler_SOURCES := $(MEMORY_SCHEDULER)
scheduler_worst_TOP := tb_scheduler
scheduler_worst_SOURCES := $(MEMORY_SCHEDULER)
scheduler_worst_FLAGS := -GSCENARIO=1 -GACTIVE_LINES=60 -GFRAMES=2
scheduler_forced_TOP := tb_scheduler
scheduler_forced_SOURCES := $(MEMORY_SCHEDULER)
scheduler_forced_FLAGS := -GSCENARIO=2 -GACTIVE_LINES=60 -GFRAMES=2
scheduler_resets_TOP := tb_scheduler
scheduler_resets_SOURCES := $(MEMORY_SCHEDULER)
scheduler_resets_FLAGS := -GSCENARIO=3
scheduler_rephase_TOP := tb_scheduler
scheduler_rephase_SOURCES := $(MEMORY_SCHEDULER)
scheduler_rephase_FLAGS := -GSCENARIO=4
scheduler_room_TOP := tb_scheduler
scheduler_room_SOURCES := $(MEMORY_SCHEDULER)
scheduler_room_FLAGS := -GFAULT=1
scheduler_room_EXPECT := buffer written while full
scheduler_parity_TOP := tb_scheduler
scheduler_parity_SOURCES := $(MEMORY_SCHEDULER)
scheduler_parity_FLAGS := -GFAULT=2
scheduler_parity_EXPECT := shown in raster field

.PHONY: memory-lint memory-test memory-test-faults memory-ooc memory-force
TEST_TARGETS += memory-lint memory-test memory-test-faults
LINT_TARGETS += memory-lint
FULL_TARGETS += memory-ooc

memory-force:

memory-lint:
	@mkdir -p $(MEMORY_BUILD)
	@echo "memory: linting $(MEMORY_RTL)"
	@verilator --lint-only -Wall rtl/sdram_ctrl.sv
	@verilator --lint-only -Wall rtl/async_fifo.sv
	@verilator --lint-only -Wall --top-module prefetch_buffer rtl/prefetch_buffer.sv rtl/async_fifo.sv
	@verilator --lint-only -Wall rtl/scheduler.sv
	@echo "memory: elaborating $(MEMORY_RTL) in Yosys"
	@yosys -q -p "read_slang $(MEMORY_RTL) --top sdram_ctrl --top prefetch_buffer --top scheduler" \
		> $(MEMORY_BUILD)/lint_slang.log 2>&1 || { grep -m5 error $(MEMORY_BUILD)/lint_slang.log; exit 1; }
	@echo "memory: lint clean"

.PRECIOUS: $(MEMORY_BUILD)/%/sim.sha256 $(MEMORY_BUILD)/%/bench

# Rewrite a stamp only when the content of the sources or flags changes
$(MEMORY_BUILD)/%/sim.sha256: memory-force
	@mkdir -p $(@D)
	@{ sha256sum $($*_SOURCES); echo '$(MEMORY_SIM_FLAGS) $($*_FLAGS) $($*_TOP)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "memory: sources of $* changed"; fi

$(MEMORY_BUILD)/%/bench: $(MEMORY_BUILD)/%/sim.sha256
	@echo "memory: building $* ($($*_TOP) $($*_FLAGS))"
	@rm -rf $(@D)/obj
	@verilator $(MEMORY_SIM_FLAGS) $($*_FLAGS) --top-module $($*_TOP) -Mdir $(@D)/obj \
		-o $(abspath $@) $($*_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

memory-test: $(foreach run,$(MEMORY_PASS_RUNS),$(MEMORY_BUILD)/$(run)/bench)
	@set -o pipefail; for run in $(MEMORY_PASS_RUNS); do \
	  echo "memory: running $$run"; \
	  log=$(MEMORY_BUILD)/$$run/run.log; \
	  timeout 900 $(MEMORY_BUILD)/$$run/bench | tee $$log | grep '^tb_\|^sdram_model' \
		|| { echo "memory: FAIL, $$run"; exit 1; }; \
	  grep -q '^tb_[a-z_]*: PASS' $$log || { echo "memory: FAIL, $$run did not pass"; exit 1; }; \
	done

memory-test-faults: $(foreach run,$(MEMORY_FAULT_RUNS),$(MEMORY_BUILD)/$(run)/bench)
	@$(foreach run,$(MEMORY_FAULT_RUNS),\
	  echo "memory: running $(run), which must fail"; \
	  log=$(MEMORY_BUILD)/$(run)/run.log; \
	  timeout 900 $(MEMORY_BUILD)/$(run)/bench > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -q '$($(run)_EXPECT)' $$log; then \
	    echo "memory: FAIL, $(run) was not caught as expected (exit $$rc)"; exit 1; \
	  fi; \
	  echo "memory: caught: $$(grep -m1 '$($(run)_EXPECT)' $$log)";)

# Four-state check that no control output is unknown after reset, and that
# an unknown input is seen
MEMORY_FOUR_STATE := rtl/sdram_ctrl.sv rtl/scheduler.sv rtl/async_fifo.sv rtl/prefetch_buffer.sv \
	$(MEMORY_TB)/tb_four_state.sv

.PHONY: memory-four-state
TEST_TARGETS += memory-four-state

memory-four-state:
	@mkdir -p $(MEMORY_BUILD)/four_state
	@for fault in 0 1; do \
	  echo "memory: four-state run in Icarus, fault $$fault"; \
	  iverilog -g2012 -Ptb_four_state.FAULT=$$fault -s tb_four_state \
		-o $(MEMORY_BUILD)/four_state/fault$$fault.vvp $(MEMORY_FOUR_STATE) \
		> $(MEMORY_BUILD)/four_state/build$$fault.log 2>&1 \
		|| { grep -v 'constant selects' $(MEMORY_BUILD)/four_state/build$$fault.log | head; exit 1; }; \
	  timeout 300 vvp -n $(MEMORY_BUILD)/four_state/fault$$fault.vvp > $(MEMORY_BUILD)/four_state/run$$fault.log 2>&1; \
	  rc=$$?; grep '^tb_four_state' $(MEMORY_BUILD)/four_state/run$$fault.log | head -3; \
	  if [ $$fault = 0 ] && ! { [ $$rc -eq 0 ] && grep -q '^tb_four_state: PASS' $(MEMORY_BUILD)/four_state/run$$fault.log; }; then \
	    echo "memory: FAIL, four-state run"; exit 1; fi; \
	  if [ $$fault = 1 ] && ! grep -q 'unknown control output' $(MEMORY_BUILD)/four_state/run$$fault.log; then \
	    echo "memory: FAIL, the unknown issue register was not seen"; exit 1; fi; \
	done

# Out of context at 167 MHz, a third above the memory clock. Each unit is
# placed and routed on four seeds, and the first seed is the committed one.
MEMORY_FMAX := 167
MEMORY_SEEDS := 1 2 3 4
MEMORY_OOC_UNITS := sdram_ctrl scheduler
sdram_ctrl_OOC_SOURCES := rtl/sdram_ctrl.sv
scheduler_OOC_SOURCES := rtl/scheduler.sv

.PHONY: memory-ooc-sdram_ctrl memory-ooc-scheduler memory-ooc-prefetch_buffer
.PRECIOUS: $(MEMORY_BUILD)/ooc/%/synth.sha256 $(MEMORY_BUILD)/ooc/%/netlist.json

$(MEMORY_BUILD)/ooc/%/synth.sha256: memory-force
	@mkdir -p $(@D)
	@{ sha256sum $($*_OOC_SOURCES); yosys -V; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "memory: synthesis inputs of $* changed"; fi

$(MEMORY_BUILD)/ooc/%/netlist.json: $(MEMORY_BUILD)/ooc/%/synth.sha256
	@echo "memory: synthesizing $*"
	@yosys -q -l $(@D)/yosys.log -p "read_slang $(abspath $($*_OOC_SOURCES)) --top $*; \
		synth_ecp5 -top $* -json $@.new; tee -q -o $(@D)/stat.txt stat" > /dev/null
	@mv $@.new $@

# Keep the report of a seed that only misses timing, so that every seed is
# summarized, and stop on any other nextpnr error.
define memory_seed_rule
$(MEMORY_BUILD)/ooc/%/seed$(1).report.json: $(MEMORY_BUILD)/ooc/%/netlist.json
	@echo "memory: placing and routing $$* out of context, seed $(1)"
	@rm -f $$@.new; log=$(MEMORY_BUILD)/ooc/$$*/seed$(1).nextpnr.log; \
	 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $$< \
		--freq $(MEMORY_FMAX) --placer static --seed $(1) --report $$@.new --log $$$$log --quiet; \
	 rc=$$$$?; \
	 if [ $$$$rc -ne 0 ] && ! { grep -q '^ERROR: Max frequency .*(FAIL at' $$$$log \
		&& grep -q '^0 warnings, 1 error' $$$$log; }; then \
	   echo "memory: FAIL, nextpnr exit $$$$rc, see $$$$log"; exit 1; \
	 fi; \
	 test -s $$@.new || { echo "memory: FAIL, nextpnr wrote no report"; exit 1; }
	@mv $$@.new $$@
endef

$(foreach seed,$(MEMORY_SEEDS),$(eval $(call memory_seed_rule,$(seed))))

memory-ooc-sdram_ctrl: $(foreach seed,$(MEMORY_SEEDS),$(MEMORY_BUILD)/ooc/sdram_ctrl/seed$(seed).report.json)
	@python3 $(MEMORY_TB)/ooc_summary.py $(MEMORY_FMAX) $(MEMORY_BUILD)/ooc/sdram_ctrl/stat.txt $^

memory-ooc-scheduler: $(foreach seed,$(MEMORY_SEEDS),$(MEMORY_BUILD)/ooc/scheduler/seed$(seed).report.json)
	@python3 $(MEMORY_TB)/ooc_summary.py $(MEMORY_FMAX) $(MEMORY_BUILD)/ooc/scheduler/stat.txt $^

# The prefetch buffers have a decode-clock side, which is timed a third above
# its own clock (120 MHz) while the memory side takes the 167 MHz target
PREFETCH_OOC := $(MEMORY_BUILD)/ooc/prefetch_buffer
PREFETCH_OOC_SOURCES := rtl/prefetch_buffer.sv rtl/async_fifo.sv

$(PREFETCH_OOC)/netlist.json: $(PREFETCH_OOC_SOURCES)
	@mkdir -p $(@D)
	@echo "memory: synthesizing prefetch_buffer"
	@yosys -q -l $(@D)/yosys.log -p "read_slang $(abspath $(PREFETCH_OOC_SOURCES)) --top prefetch_buffer; \
		synth_ecp5 -top prefetch_buffer -json $@.new; tee -q -o $(@D)/stat.txt stat" > /dev/null
	@mv $@.new $@

$(PREFETCH_OOC)/clocks.py: mk/memory.mk
	@mkdir -p $(@D)
	@printf 'for name, mhz in (("clk_memory", $(MEMORY_FMAX)), ("clk_decode", 120)):\n    ctx.addClock(name, mhz)\n' > $@

$(PREFETCH_OOC)/seed%.report.json: $(PREFETCH_OOC)/netlist.json $(PREFETCH_OOC)/clocks.py
	@echo "memory: placing and routing prefetch_buffer out of context, seed $*"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< --pre-pack $(@D)/clocks.py \
		--placer static --seed $* --report $@.new --log $(@D)/seed$*.nextpnr.log --quiet > /dev/null 2>&1; \
	 test -s $@.new || { echo "memory: FAIL, nextpnr wrote no report, see $(@D)/seed$*.nextpnr.log"; exit 1; }
	@mv $@.new $@

memory-ooc-prefetch_buffer: $(foreach seed,$(MEMORY_SEEDS),$(PREFETCH_OOC)/seed$(seed).report.json)
	@grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD)$$" $(PREFETCH_OOC)/stat.txt | sed 's/^ */memory: /'
	@python3 $(MEMORY_TB)/ooc_clock_summary.py $^

memory-ooc: $(foreach unit,$(MEMORY_OOC_UNITS),memory-ooc-$(unit)) memory-ooc-prefetch_buffer

# Prove the controller equal, register for register, to an earlier commit's,
# for a restructure that must keep every command on the same clock. The
# planted run drops one term of the bank slot and must leave cells unproven.
MEMORY_EQUIV_BASE ?= 309dd8b
MEMORY_EQUIV := $(MEMORY_BUILD)/equiv
MEMORY_EQUIV_BAD := s/ready_mode \&\& !column_go \&\& !burst_ending;/ready_mode \&\& !column_go;/

.PHONY: memory-equiv memory-equiv-bad

define memory_equiv_run
	@mkdir -p $(MEMORY_EQUIV)
	@git show $(MEMORY_EQUIV_BASE):rtl/sdram_ctrl.sv | sed 's/^module sdram_ctrl /module sdram_ctrl_gold /' \
		> $(MEMORY_EQUIV)/gold.sv
	@sed -e 's/^module sdram_ctrl /module sdram_ctrl_gate /' -e '$(1)' rtl/sdram_ctrl.sv > $(MEMORY_EQUIV)/gate.sv
	@yosys -q -l $(MEMORY_EQUIV)/$(2).log -p "read_slang $(MEMORY_EQUIV)/gold.sv $(MEMORY_EQUIV)/gate.sv; \
		proc; memory; opt_clean; async2sync; equiv_make sdram_ctrl_gold sdram_ctrl_gate equiv; \
		hierarchy -top equiv; equiv_simple -seq 4; equiv_induct -seq 4; equiv_status" > /dev/null
	@grep -E "Of those cells" $(MEMORY_EQUIV)/$(2).log
endef

memory-equiv:
	@echo "memory: proving rtl/sdram_ctrl.sv equal to the controller of $(MEMORY_EQUIV_BASE)"
	$(call memory_equiv_run,,equiv)
	@grep -q "Equivalence successfully proven" $(MEMORY_EQUIV)/equiv.log \
		|| { echo "memory: FAIL, the controllers differ"; exit 1; }
	@echo "memory: PASS, every register and output proven equal"

memory-equiv-bad:
	@echo "memory: proving a controller with a planted fault, which must fail"
	$(call memory_equiv_run,$(MEMORY_EQUIV_BAD),equiv_bad)
	@if grep -q "Equivalence successfully proven" $(MEMORY_EQUIV)/equiv_bad.log; then \
		echo "memory: FAIL, the planted fault was proven equal"; exit 1; fi
	@grep -q "unproven \$$equiv cells" $(MEMORY_EQUIV)/equiv_bad.log \
		|| { echo "memory: FAIL, no unproven cell reported"; exit 1; }
	@echo "memory: planted fault caught"
