# Host bridge, packet decoder, register bus, import DMA and flash writer

BRIDGE_BUILD := $(abspath $(BUILD))/bridge
BRIDGE_TB := tb/unit/bridge
BRIDGE_UNITS := bridge_fifo packet_decoder register_bus import_dma flash_writer
BRIDGE_RTL := rtl/async_fifo.sv rtl/bridge_fifo.sv rtl/packet_decoder.sv rtl/register_bus.sv rtl/import_dma.sv rtl/flash_writer.sv
BRIDGE_TB_FILES := $(BRIDGE_TB)/usrmclk_model.sv $(BRIDGE_TB)/spi_flash_model.sv $(BRIDGE_TB)/bridge_tb.sv
BRIDGE_VERILATOR := verilator --binary --timing --assert -j 8 -O2 -Wno-fatal -Wno-DECLFILENAME \
	-Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL

.PHONY: bridge-lint bridge-test bridge-test-planted

# Rewrite a stamp only when the content of its inputs changes
define bridge_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bridge: inputs of $(notdir $(@D)) changed"; fi
endef

bridge-lint:
	@echo "bridge: linting the RTL"
	@for unit in bridge_fifo packet_decoder register_bus import_dma; do \
		verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $$unit $(BRIDGE_RTL) || exit 1; \
	done
	@verilator --lint-only -Wall -Wno-DECLFILENAME --top-module flash_writer $(BRIDGE_RTL) \
		$(BRIDGE_TB)/usrmclk_model.sv
	@for unit in $(BRIDGE_UNITS); do \
		yosys -q -p "read_slang --top $$unit --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(BRIDGE_RTL)" \
			> /dev/null || { echo "bridge: slang elaboration of $$unit failed"; exit 1; }; \
	done
	@echo "bridge: lint clean"

$(BRIDGE_BUILD)/unit/inputs.sha256: $(BRIDGE_RTL) $(BRIDGE_TB_FILES)
	$(bridge_stamp)

$(BRIDGE_BUILD)/unit/bridge_tb: $(BRIDGE_BUILD)/unit/inputs.sha256
	@echo "bridge: building the unit testbench"
	@rm -rf $(@D)/obj
	@$(BRIDGE_VERILATOR) --top-module bridge_tb -Mdir $(@D)/obj -o $@ \
		$(BRIDGE_RTL) $(BRIDGE_TB_FILES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bridge-test: $(BRIDGE_BUILD)/unit/bridge_tb
	@echo "bridge: running the unit tests"
	@$< | tee $(BRIDGE_BUILD)/unit/run.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(BRIDGE_BUILD)/unit/run.log

TEST_TARGETS += bridge-lint bridge-test
LINT_TARGETS += bridge-lint

# Each planted fault edits one RTL line in a copy and must make its named test fail
BRIDGE_FAULTS := nofence noepoch noguard noflush nostuff noclose oneburst nowindow nohold nocolour

nofence_FILE := rtl/packet_decoder.sv
nofence_EDIT := s/if (import_quiet \&\& !import_valid \&\& !crossing_flush) begin/if (1'b1) begin/
nofence_EXPECT := FAILED register write held until earlier memory writes are done

noepoch_FILE := rtl/import_dma.sv
noepoch_EDIT := s/import_lost_clear \&\& import_clear_epoch == import_loss_count/import_lost_clear/
noepoch_EXPECT := FAILED PC3 clear with an old loss count

noguard_FILE := rtl/flash_writer.sv
noguard_EDIT := s/(new_modifies \&\& flash_address < GOLDEN_BOUNDARY)/1'b0/
noguard_EXPECT := FAILED flash writer

noflush_FILE := rtl/packet_decoder.sv
noflush_EDIT := s/            if (crossing_flush) begin/            if (1'b0) begin/
noflush_EXPECT := FAILED bridge reset in mid-traffic

nostuff_FILE := rtl/packet_decoder.sv
nostuff_EDIT := s/assign packet_word      = stuffing_due ? RESYNC_FIRST : word;/assign packet_word      = word;/
nostuff_EXPECT := FAILED stuffed words and resynchronization inside packets

noclose_FILE := rtl/packet_decoder.sv
noclose_EDIT := s/assign import_close = close_pending \&\& !import_valid;/assign import_close = 1'b0;/
noclose_EXPECT := FAILED stuffed words and resynchronization inside packets

oneburst_FILE := rtl/import_dma.sv
oneburst_EDIT := s/assign host_write_valid   = descriptor_held;/assign host_write_valid   = descriptor_held \&\& words_owed_zero;/
oneburst_EXPECT := FAILED memory writes reach the host write port intact

nowindow_FILE := rtl/register_bus.sv
nowindow_EDIT := s/assign window      = last_line || window_tail;/assign window      = 1'b0;/
nowindow_EXPECT := FAILED settings commit, held commands and guard window

nohold_FILE := rtl/packet_decoder.sv
nohold_EDIT := s/register_write <= (header_address\[11:10\] == 2'b00);/register_write <= (header_address[11:10] == 2'b00); header_address <= header_address ^ 12'h001;/
nohold_EXPECT := register_bus: write address or data changed in the clock of the write

nocolour_FILE := rtl/register_bus.sv
nocolour_EDIT := s/committed_colour     <= colour_value;/committed_colour     <= committed_colour;/
nocolour_EXPECT := FAILED register writes and reads

$(BRIDGE_BUILD)/planted/%/result: $(BRIDGE_BUILD)/unit/inputs.sha256
	@echo "bridge: planting fault $*"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(BRIDGE_RTL) $(@D)/rtl/
	@sed -i -e "$($*_EDIT)" $(@D)/$($*_FILE)
	@if cmp -s $($*_FILE) $(@D)/$($*_FILE); then echo "bridge: fault $* did not apply"; exit 1; fi
	@$(BRIDGE_VERILATOR) --top-module bridge_tb -Mdir $(@D)/obj -o $(@D)/bridge_tb \
		$(addprefix $(@D)/,$(BRIDGE_RTL)) $(BRIDGE_TB_FILES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }
	@$(@D)/bridge_tb > $(@D)/run.log 2>&1 || true
	@if grep -qF "$($*_EXPECT)" $(@D)/run.log; then \
		echo "bridge: fault $* caught ($($*_EXPECT))"; echo caught > $@; \
	else \
		echo "bridge: fault $* NOT caught"; tail -5 $(@D)/run.log; exit 1; \
	fi

bridge-test-planted: $(foreach f,$(BRIDGE_FAULTS),$(BRIDGE_BUILD)/planted/$(f)/result)
	@echo "bridge: every planted fault was caught"

TEST_TARGETS += bridge-test-planted

# Synthesize each unit alone and list its cells

$(BRIDGE_BUILD)/synth/%.stat: $(BRIDGE_BUILD)/unit/inputs.sha256
	@mkdir -p $(@D)
	@echo "bridge: synthesizing $*"
	@yosys -q -l $(@D)/$*.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
		read_slang --top $* --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(BRIDGE_RTL); \
		synth_ecp5 -top $*; tee -o $@.new stat" > /dev/null || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -qE "^ +[0-9]+ +LUT4" $@.new || { echo "bridge: no LUT4 count for $*"; exit 1; }
	@mv $@.new $@

bridge-synth: $(foreach u,$(BRIDGE_UNITS),$(BRIDGE_BUILD)/synth/$(u).stat)
	@for unit in $(BRIDGE_UNITS); do \
		printf "%-16s" $$unit; \
		for cell in LUT4 CCU2C TRELLIS_FF TRELLIS_DPR16X4 DP16KD; do \
			count=$$(grep -E "^ +[0-9]+ +$$cell$$" $(BRIDGE_BUILD)/synth/$$unit.stat | head -1 | awk '{print $$1}'); \
			printf " %s=%s" $$cell $${count:-0}; \
		done; echo; \
	done

.PHONY: bridge-synth
FULL_TARGETS += bridge-synth

# Place and route each unit out of context a third above its clocks, and the
# bridge FIFO, packet decoder and import DMA together, because their ready and
# word paths cross unit boundaries
BRIDGE_SEED := 1
BRIDGE_OOC_UNITS := $(BRIDGE_UNITS) bridge_memory_side
BRIDGE_OOC_RTL := $(BRIDGE_RTL) $(BRIDGE_TB)/bridge_memory_side.sv

$(BRIDGE_BUILD)/ooc/inputs.sha256: $(BRIDGE_OOC_RTL)
	$(bridge_stamp)

$(BRIDGE_BUILD)/ooc/%.json: $(BRIDGE_BUILD)/ooc/inputs.sha256
	@mkdir -p $(@D)
	@echo "bridge: synthesizing $* for place and route"
	@yosys -q -l $(@D)/$*.synth.log -p "read_verilog -lib +/ecp5/cells_sim.v; \
		read_slang --top $* --empty-blackboxes -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(BRIDGE_OOC_RTL); \
		synth_ecp5 -top $* -json $@" > /dev/null || { tail -20 $(@D)/$*.synth.log; exit 1; }

$(BRIDGE_BUILD)/ooc/clocks.py: mk/bridge.mk
	@mkdir -p $(@D)
	@printf 'for name, mhz in (("clk_memory", 166.67), ("clk_bridge", 133.33), ("clk_pixel", 99.0)):\n    if name in ctx.nets:\n        ctx.addClock(name, mhz)\n' > $@

$(BRIDGE_BUILD)/ooc/%.report: $(BRIDGE_BUILD)/ooc/%.json $(BRIDGE_BUILD)/ooc/clocks.py
	@echo "bridge: placing and routing $* out of context"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(BRIDGE_SEED) \
		--json $< --pre-pack $(BRIDGE_BUILD)/ooc/clocks.py --report $@.json --write $(@D)/$*.routed.json \
		-l $(@D)/$*.pnr.log > /dev/null 2>&1 \
		|| { grep -E "Max frequency|ERROR" $(@D)/$*.pnr.log || tail -20 $(@D)/$*.pnr.log; exit 1; }
	@python3 -c 'import json,sys; \
		f=json.load(open(sys.argv[1])).get("fmax", {}); \
		[print("%-12s %8.2f MHz against %.2f MHz %s" % (c, v["achieved"], v["constraint"], \
		       "met" if v["achieved"] >= v["constraint"] else "MISSED")) for c, v in sorted(f.items())]; \
		sys.exit(0 if f else 1)' $@.json > $@ || { echo "bridge: no frequency report for $*"; exit 1; }
	@if grep -q "MISSED" $@; then echo "bridge: $* misses a clock"; cat $@; exit 1; fi

.PRECIOUS: $(BRIDGE_BUILD)/ooc/%.json

bridge-ooc: $(foreach u,$(BRIDGE_OOC_UNITS),$(BRIDGE_BUILD)/ooc/$(u).report)
	@for unit in $(BRIDGE_OOC_UNITS); do echo "$$unit:"; cat $(BRIDGE_BUILD)/ooc/$$unit.report; done

.PHONY: bridge-ooc
FULL_TARGETS += bridge-ooc

# Host write rate through the import DMA in the memory path bench, at the
# scheduler's worst case over 60 active lines: a flooding host gives the rate
# that the port can take, and a host at the bridge's 200 MB/s must see no
# underrun. The bench is rebuilt only when the content of its sources changes.
BRIDGE_RATE_SOURCES := rtl/scheduler.sv rtl/sdram_ctrl.sv rtl/async_fifo.sv rtl/prefetch_buffer.sv \
	rtl/io_sdram.sv rtl/io_register.sv rtl/import_dma.sv tb/models/ecp5/BB.sv tb/models/ecp5/ODDRX1F.sv \
	tb/models/sdram_part.sv tb/models/sdram_channel.sv tb/memory_path/tb_memory_path.sv
BRIDGE_RATE_LINES := 60
BRIDGE_RATE_WORDS := 494

$(BRIDGE_BUILD)/rate/inputs.sha256: $(BRIDGE_RATE_SOURCES) mk/bridge.mk
	$(bridge_stamp)

$(BRIDGE_BUILD)/rate/bench-%: $(BRIDGE_BUILD)/rate/inputs.sha256
	@echo "bridge: building the memory path bench with the import DMA, flood $*"
	@rm -rf $(@D)/obj-$*
	@verilator --binary --timing --timescale 1ns/1ps --no-sched-zero-delay -j 3 -O2 -Wno-fatal -Wno-lint \
		-Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module tb_memory_path \
		-GACTIVE_LINES=$(BRIDGE_RATE_LINES) -GMAX_PAGES=8192 -GHOST_DMA=1 -GHOST_FLOOD=$* \
		-Mdir $(@D)/obj-$* -o $@ $(BRIDGE_RATE_SOURCES) > $(@D)/build-$*.log 2>&1 \
		|| { tail -30 $(@D)/build-$*.log; exit 1; }

bridge-dma-rate: $(BRIDGE_BUILD)/rate/bench-1 $(BRIDGE_BUILD)/rate/bench-0
	@echo "bridge: running the worst case with a flooding host and with a host at 200 MB/s"
	@for flood in 1 0; do \
		$(BRIDGE_BUILD)/rate/bench-$$flood +test=worst_case +frames=1 > $(BRIDGE_BUILD)/rate/run-$$flood.log 2>&1 & \
	done; wait
	@for flood in 1 0; do \
		echo "bridge: flood $$flood:"; \
		grep -E "tb_memory_path: (host|underruns|RESULT)" $(BRIDGE_BUILD)/rate/run-$$flood.log || exit 1; \
	done
	@grep -q "RESULT worst_case PASS" $(BRIDGE_BUILD)/rate/run-0.log \
		|| { echo "bridge: the worst case failed with the host at 200 MB/s"; exit 1; }
	@rate=$$(sed -n 's/.*, \([0-9.]*\) words an active line.*/\1/p' $(BRIDGE_BUILD)/rate/run-1.log); \
	if [ -z "$$rate" ]; then echo "bridge: no active-line rate in the flood run"; exit 1; fi; \
	if awk "BEGIN { exit !($$rate >= $(BRIDGE_RATE_WORDS)) }"; then \
		echo "bridge: the port takes $$rate words an active line, at least $(BRIDGE_RATE_WORDS) needed"; \
	else \
		echo "bridge: the port takes only $$rate words an active line, $(BRIDGE_RATE_WORDS) needed"; exit 1; \
	fi

.PHONY: bridge-dma-rate
FULL_TARGETS += bridge-dma-rate
