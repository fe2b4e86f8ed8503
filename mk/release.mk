# Release runs: seeds, crossings, four-state run, netlist test, coverage

RELEASE_BUILD := $(BUILD)/release
RELEASE_SEED := 1
RELEASE_SEEDS := 1 2 3 4
RELEASE_CLOCKS := pixel_clk,left_sclk,right_sclk,memory_clk,decode_clk,bridge_clk_global
RELEASE_NETLIST := $(TOP_BUILD)/top.json
RELEASE_PNR := $(RELEASE_BUILD)/pnr
RELEASE_COMMITTED := $(RELEASE_PNR)/seed$(RELEASE_SEED)
ECP5_SHARE := $(shell yosys-config --datdir)/ecp5
RELEASE_MODELS := $(filter-out %/EHXPLLL.sv %/DELAYF.sv,$(sort $(wildcard tb/models/ecp5/*.sv))) tb/xcheck/EHXPLLL.v tb/xcheck/DELAYF.v
NETLIST_MODELS := $(filter-out %/BB.sv,$(RELEASE_MODELS))

.PHONY: release release-timing release-seeds release-summary release-crossings release-checks \
	release-crossings-bad release-reset release-reset-bad endpoint-report release-bitstream release-xcheck \
	release-xcheck-bad release-netlist release-netlist-bad release-coverage coverage-runs release-selftest \
	release-golden release-previous-image release-update-image release-images release-field-update

FULL_TARGETS += release
TEST_TARGETS += release-selftest

RELEASE_STEPS := release-summary release-crossings release-crossings-bad release-reset release-reset-bad \
	release-checks release-bitstream \
	release-xcheck-bad release-netlist release-netlist-bad release-coverage release-images release-field-update

# The full-length simulations and the four-state run take hours, so they run side by
# side and beside the other steps
RELEASE_SIMULATIONS := tbtop-full tbtop-acceptance release-xcheck
RELEASE_SIMULATION_LOG := $(RELEASE_BUILD)/simulations.log

# Run every step even when an earlier one fails, then list the failures
release:
	@mkdir -p $(RELEASE_BUILD) && rm -f $(RELEASE_BUILD)/simulations.failed
	@$(MAKE) --no-print-directory $(TBTOP_LIBS)
	@echo "release: starting $(RELEASE_SIMULATIONS) beside the other steps, log $(RELEASE_SIMULATION_LOG)"
	@{ rm -f $(RELEASE_BUILD)/simulation.*.status; \
		$(MAKE) --no-print-directory $(TBTOP_BUILD)/full/tb_top $(XCHECK_BUILD)/card.v; \
		for run in $(RELEASE_SIMULATIONS); do \
			{ $(MAKE) --no-print-directory -o $(TBTOP_BUILD)/full/tb_top $$run; echo $$? > $(RELEASE_BUILD)/simulation.$$run.status; } & \
		done; wait; \
		failed_runs="none"; for run in $(RELEASE_SIMULATIONS); do \
			[ "$$(cat $(RELEASE_BUILD)/simulation.$$run.status 2>/dev/null)" = 0 ] || failed_runs="$$failed_runs $$run"; \
		done; \
		echo "$$failed_runs" > $(RELEASE_BUILD)/simulations.failed; } > $(RELEASE_SIMULATION_LOG) 2>&1 & \
	simulations=$$!; \
	failed=""; for step in $(RELEASE_STEPS); do \
		echo "release: === $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "release: === $(RELEASE_SIMULATIONS), waiting"; \
	wait $$simulations; \
	grep -E '^tbtop: (.* took|FAIL)|^tb_top: .*(passed|failed)|^[0-9]+ passed|^release: four-state|^tb_xcheck: (PASS|FAIL)' \
		$(RELEASE_SIMULATION_LOG); \
	if [ ! -s $(RELEASE_BUILD)/simulations.failed ]; then failed="$$failed simulations(no result)"; \
	elif [ "$$(cat $(RELEASE_BUILD)/simulations.failed)" != "none" ]; then \
		failed="$$failed $$(cut -d' ' -f2- $(RELEASE_BUILD)/simulations.failed)"; fi; \
	if [ -n "$$failed" ]; then echo "release: FAIL in$$failed"; exit 1; fi; \
	echo "release: PASS, every step passed"

release-timing: release-summary release-crossings release-reset release-reset-bad release-checks release-bitstream

# Place and route every seed side by side
release-seeds: $(RELEASE_NETLIST)
	@scripts/release/run_seeds.sh $(RELEASE_NETLIST) $(RELEASE_PNR) $(RELEASE_SEEDS)

# Judge every clock on every seed
release-summary: release-seeds
	@python3 scripts/release/timing_summary.py --committed $(RELEASE_SEED) --clocks $(RELEASE_CLOCKS) \
		--markdown $(RELEASE_PNR)/summary.md $(addprefix $(RELEASE_PNR)/seed,$(RELEASE_SEEDS))

# Bound every clock crossing on every routed seed, the fixed-phase ones with the
# clock arrival times of each routed design
release-crossings: release-seeds
	@set -o pipefail; scripts/release/check_crossings_seeds.sh $(RELEASE_PNR) constraints/crossings.tsv \
		$(RELEASE_SEED) $(filter-out $(RELEASE_SEED),$(RELEASE_SEEDS)) | tee $(RELEASE_PNR)/crossings.log

# Plant crossing faults in copies of the card, route each on the committed seed and
# expect the crossing check to name it. In status_skip the memory-side status register
# takes the pixel-domain status straight on the memory clock. In reset_bypass the
# registered pixel reset request reaches the pixel domain beside its synchronizer,
# through a LUT whose launch clock nextpnr may report as the pixel clock. In
# holding_load a new memory-domain register outside the capture block takes a bit
# of the status holding register.
CROSSING_FAULT_BUILD := $(RELEASE_BUILD)/crossing_fault
CROSSING_PLANTS := status_skip reset_bypass holding_load

status_skip_FILE := rtl/register_bus.sv
status_skip_EDIT := -e 's/status_memory <= status_holding;/status_memory <= status_vector;/'
status_skip_EXPECT := FAIL unlisted crossing pixel_clk -> memory_clk

reset_bypass_FILE := rtl/clock_reset.sv
reset_bypass_EDIT := -e 's/DCCA pixel_reset_buffer (.CLKI(pixel_reset_local),/DCCA pixel_reset_buffer (.CLKI(pixel_reset_local | request_q[0]),/'
reset_bypass_EXPECT := FAIL unlisted crossing memory_clk -> pixel_clk

holding_load_FILE := rtl/register_bus.sv
holding_load_EDIT := -e '/assign seen_holdover       = status_holdover;/d' \
	-e 's/^    logic \[2:0\] status_request_sync;/&\n    logic holdover_copy;\n    always_ff @(posedge clk_memory) holdover_copy <= status_holding[3];\n    assign seen_holdover = holdover_copy;/'
holding_load_EXPECT := FAIL unlisted crossing pixel_clk -> memory_clk

define crossing_plant
$(CROSSING_FAULT_BUILD)/$(1)/$(notdir $($(1)_FILE)): $($(1)_FILE)
	@mkdir -p $$(@D)
	@sed $($(1)_EDIT) $$< > $$@
	@! cmp -s $$< $$@ || { echo "release: FAIL crossing fault $(1) not planted"; rm $$@; exit 1; }

$(CROSSING_FAULT_BUILD)/$(1)/synth.sha256: build-force $(CROSSING_FAULT_BUILD)/$(1)/$(notdir $($(1)_FILE))
	$$(call build_stamp,$$(filter-out $($(1)_FILE),$$(sort $$(wildcard rtl/*.sv))) \
		$(CROSSING_FAULT_BUILD)/$(1)/$(notdir $($(1)_FILE)) scripts/synth.tcl,crossing fault $(1))

$(CROSSING_FAULT_BUILD)/$(1)/top.json: $(CROSSING_FAULT_BUILD)/$(1)/synth.sha256
	@echo "release: synthesizing the card with crossing fault $(1)"
	@SYNTH_TOP=top SYNTH_JSON=$$@ \
		SYNTH_FILES="$$(filter-out $($(1)_FILE),$$(sort $$(wildcard rtl/*.sv))) $(CROSSING_FAULT_BUILD)/$(1)/$(notdir $($(1)_FILE))" \
		yosys -q -l $(CROSSING_FAULT_BUILD)/$(1)/synth.log -c scripts/synth.tcl

crossing-fault-$(1): $(CROSSING_FAULT_BUILD)/$(1)/top.json
	@scripts/release/run_seeds.sh $$< $(CROSSING_FAULT_BUILD)/$(1) $(RELEASE_SEED)
	@test -s $(CROSSING_FAULT_BUILD)/$(1)/seed$(RELEASE_SEED)/report.json \
		|| { echo "release: FAIL the copy with crossing fault $(1) left no routed report"; exit 1; }
	@scripts/release/check_crossings_seeds.sh $(CROSSING_FAULT_BUILD)/$(1) constraints/crossings.tsv $(RELEASE_SEED) \
		> $(CROSSING_FAULT_BUILD)/$(1)/crossings.log 2>&1; status=$$$$?; \
	grep -E 'FAIL|PASS' $(CROSSING_FAULT_BUILD)/$(1)/seed$(RELEASE_SEED)/crossings.log | sed 's/^/release:   /'; \
	if [ $$$$status -eq 0 ]; then echo "release: FAIL the crossing check passed crossing fault $(1)"; exit 1; fi
	@grep -q '$($(1)_EXPECT)' $(CROSSING_FAULT_BUILD)/$(1)/seed$(RELEASE_SEED)/crossings.log \
		|| { echo "release: FAIL crossing fault $(1) was not reported as: $($(1)_EXPECT)"; exit 1; }
	@echo "release: caught $(1): $$$$(grep -m1 '$($(1)_EXPECT)' $(CROSSING_FAULT_BUILD)/$(1)/seed$(RELEASE_SEED)/crossings.log)"
endef

$(foreach plant,$(CROSSING_PLANTS),$(eval $(call crossing_plant,$(plant))))
.PHONY: $(addprefix crossing-fault-,$(CROSSING_PLANTS))

# Run every crossing fault, each to its end, and fail if any was not caught
release-crossings-bad:
	@failed=""; for plant in $(CROSSING_PLANTS); do \
		echo "release: crossing fault $$plant"; \
		$(MAKE) --no-print-directory crossing-fault-$$plant || failed="$$failed $$plant"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAIL crossing faults not caught:$$failed"; exit 1; fi

# Bound the release of the pixel reset on every seed. The net runs on a global
# line, which nextpnr times as zero delay, so the routed pips are read instead.
RESET_CELLS := $(dir $(shell command -v ecppack))../share/trellis/database/ECP5/timing/speed_8/cells.json
RESET_SEED_DIRS := $(addprefix $(RELEASE_PNR)/seed,$(RELEASE_SEEDS))

define reset_arrival
	{ sha256sum $(1)/routed.json scripts/reset_arrival.py; nextpnr-ecp5 --version 2>&1; } > $(1)/reset_arrival.sha256.new; \
	if cmp -s $(1)/reset_arrival.sha256.new $(1)/reset_arrival.sha256 && [ -f $(1)/reset_arrival.json ]; then \
		rm $(1)/reset_arrival.sha256.new; \
	else \
		rm -f $(1)/reset_arrival.json; \
		RESET_ARRIVAL_OUT=$(1)/reset_arrival.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
			--json $(1)/routed.json --run scripts/reset_arrival.py > $(1)/reset_arrival.log 2>&1; \
		grep '^reset_arrival' $(1)/reset_arrival.log; \
		[ -f $(1)/reset_arrival.json ] && mv $(1)/reset_arrival.sha256.new $(1)/reset_arrival.sha256; \
	fi
endef

release-reset: release-seeds
	@failed=""; for seed in $(RELEASE_SEEDS); do \
		directory=$(RELEASE_PNR)/seed$$seed; \
		echo "release: pixel reset release on seed $$seed"; \
		if [ ! -s $$directory/routed.json ]; then echo "release: FAIL seed $$seed has no routed netlist"; \
			failed="$$failed $$seed"; continue; fi; \
		$(call reset_arrival,$$directory); \
		python3 scripts/check_reset_release.py $$directory/reset_arrival.json $$directory/report.json \
			--cells $(RESET_CELLS) | tee $$directory/reset_release.log | grep -v 'FAIL .* misses'; \
		grep -q '^check_reset_release: PASS' $$directory/reset_release.log || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "release: FAIL pixel reset release on seed(s)$$failed"; exit 1; fi

# A period of 2 ns must fail the check on the committed seed
release-reset-bad: release-reset
	@echo "release: pixel reset release on seed $(RELEASE_SEED) with a planted 2 ns period"
	@if python3 scripts/check_reset_release.py $(RELEASE_COMMITTED)/reset_arrival.json $(RELEASE_COMMITTED)/report.json \
		--cells $(RESET_CELLS) --period 2.0 > $(RELEASE_PNR)/reset_release_bad.log; then \
		echo "release: FAIL the reset check passed a 2 ns period"; exit 1; fi
	@grep -q 'FAIL .* misses recovery' $(RELEASE_PNR)/reset_release_bad.log \
		|| { echo "release: FAIL the planted period gave no recovery miss"; cat $(RELEASE_PNR)/reset_release_bad.log; exit 1; }
	@echo "release: caught: $$(grep -m1 'worst recovery' $(RELEASE_PNR)/reset_release_bad.log | sed 's/^check_reset_release: //')"

# Check pins, clocks and I/O registers, and draw the committed placement
release-checks: release-seeds
	@python3 scripts/check_pins.py $(RELEASE_NETLIST) constraints/clipstore.lpf
	@python3 scripts/check_clocks.py constraints/clipstore.lpf
	@python3 scripts/check_ioregs.py $(RELEASE_COMMITTED)/routed.json
	@python3 scripts/plot_placement.py $(RELEASE_COMMITTED)/routed.json $(RELEASE_PNR)/placement_seed$(RELEASE_SEED).png

# List every endpoint near its period in one routed seed, for reading the
# failing groups of a run beside nextpnr's one critical path per clock
ENDPOINT_SEED ?= $(RELEASE_COMMITTED)
ENDPOINT_CLOCKS := memory_clk decode_clk pixel_clk

endpoint-report:
	@test -s $(ENDPOINT_SEED)/routed.json || { echo "release: FAIL no routed netlist in $(ENDPOINT_SEED)"; exit 1; }
	@echo "release: reading the routed delays of $(ENDPOINT_SEED)"
	@NET_DELAYS=$(ENDPOINT_SEED)/net_delays.json nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
		--json $(ENDPOINT_SEED)/routed.json --lpf $(LPF) --run scripts/net_delays.py \
		--log $(ENDPOINT_SEED)/net_delays.log --quiet > /dev/null || { tail -5 $(ENDPOINT_SEED)/net_delays.log; exit 1; }
	@for clock in $(ENDPOINT_CLOCKS); do \
		python3 scripts/endpoint_paths.py $(ENDPOINT_SEED)/net_delays.json --clock $$clock || exit 1; done

release-bitstream: release-seeds
	@echo "release: packing the bitstream of seed $(RELEASE_SEED)"
	@ecppack --compress $(RELEASE_COMMITTED)/top.config $(RELEASE_COMMITTED)/top.bit
	@echo "release: wrote $(RELEASE_COMMITTED)/top.bit ($$(stat -c %s $(RELEASE_COMMITTED)/top.bit) bytes)"

# Elaborate the card for Icarus, which cannot read every source file directly.
# Short fields keep the run from reset through the first lock, a link pull and the
# relock to about 10.7 ms of simulated time, which Icarus takes hours to run, so the
# release runs it beside the full-length simulations. The scratch stamp is named
# per process, because the planted runs check it at the same time.
XCHECK_BUILD := $(RELEASE_BUILD)/xcheck
XCHECK_SOURCES = $(sort $(wildcard rtl/*.sv))
XCHECK_ACTIVE_LINES := 4
# Icarus cannot run the bench's own DELAYF model, which starts a process for every edge
XCHECK_MODELS := $(filter-out %/EHXPLLL.sv %/DELAYF.sv,$(sort $(wildcard tb/models/ecp5/*.sv))) tb/xcheck/EHXPLLL.v \
	tb/xcheck/DELAYF.v
XCHECK_BENCH := tb/xcheck/tb_xcheck.sv tb/xcheck/xcheck_link.sv tb/xcheck/xcheck_memory.sv tb/models/vcxo.sv \
	tb/models/sdram_part.sv tb/models/sdram_channel.sv tb/models/bridge_chip.sv tb/models/oscillator.sv

$(XCHECK_BUILD)/inputs.sha256: build-force
	@mkdir -p $(@D)
	@{ sha256sum $(XCHECK_SOURCES) tb/xcheck/* $(XCHECK_MODELS) $(XCHECK_BENCH); yosys -V; iverilog -V 2>&1 | head -1; \
		echo "$(XCHECK_ACTIVE_LINES) active lines"; } > $@.$$$$; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "release: inputs of the four-state run changed"; fi

$(XCHECK_BUILD)/card.v: $(XCHECK_BUILD)/inputs.sha256
	@echo "release: elaborating $(words $(XCHECK_SOURCES)) files for the four-state run"
	@XCHECK_FILES="$(XCHECK_SOURCES) tb/xcheck/xcheck_parameters.sv" XCHECK_VERILOG=$@ \
		XCHECK_ACTIVE_LINES=$(XCHECK_ACTIVE_LINES) yosys -q -l $(XCHECK_BUILD)/elaborate.log -c tb/xcheck/elaborate.tcl

# Clips of two short fields as type:seed:base, loaded through the bridge before the
# players start, and a fifth clip uploaded while they play. Each file is remade when
# the encoder's output changes.
XCHECK_CLIPS := keyshapes:11:1000 bars:12:3000 text:13:5000 noise:14:7000
XCHECK_UPLOAD := noise:15:a000
XCHECK_ENCODER := $(abspath $(XCHECK_BUILD))/model/clipenc

$(XCHECK_BUILD)/packets.hex: build-force
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory -s -C model BUILD=$(abspath $(XCHECK_BUILD))/model $(XCHECK_ENCODER)
	@rm -f $(@D)/clips.hex $(@D)/upload.hex; \
	for clip in $(XCHECK_CLIPS); do \
		set -- $$(echo $$clip | tr : ' '); \
		$(XCHECK_ENCODER) --generate $$1 --seed $$2 --fields 2 --rows $(XCHECK_ACTIVE_LINES) --base 0x$$3 \
			$$([ -f $(@D)/clips.hex ] && echo --append $(@D)/clips.hex) --out $(@D)/clips.hex \
			--packets $@.$$$$ | tail -1 || exit 1; \
	done; \
	set -- $$(echo $(XCHECK_UPLOAD) | tr : ' '); \
	$(XCHECK_ENCODER) --generate $$1 --seed $$2 --fields 2 --rows $(XCHECK_ACTIVE_LINES) --base 0x$$3 \
		--out $(@D)/upload.hex --packets $(@D)/upload_packets.hex.$$$$ | tail -1 || exit 1; \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi; \
	if cmp -s $(@D)/upload_packets.hex.$$$$ $(@D)/upload_packets.hex; then rm $(@D)/upload_packets.hex.$$$$; \
	else mv $(@D)/upload_packets.hex.$$$$ $(@D)/upload_packets.hex; fi

XCHECK_EMPTY :=
XCHECK_BASES := $(subst $(XCHECK_EMPTY) $(XCHECK_EMPTY),$(comma),$(strip \
	$(foreach clip,$(XCHECK_CLIPS) $(XCHECK_UPLOAD),$(word 3,$(subst :, ,$(clip))))))
XCHECK_HOST := +packets=$(XCHECK_BUILD)/packets.hex +upload=$(XCHECK_BUILD)/upload_packets.hex +clips=$(XCHECK_BASES)

# Compile one copy of the card with the testbench and run it with the given options
define xcheck_run
	rm -f $(XCHECK_BUILD)/$(1).log; \
	iverilog -g2012 -s tb_xcheck -P tb_xcheck.ACTIVE_LINES=$(XCHECK_ACTIVE_LINES) -o $(XCHECK_BUILD)/$(1) \
		$(XCHECK_BENCH) $(2) $(XCHECK_MODELS) \
		&& timeout $(3) vvp -n $(XCHECK_BUILD)/$(1) +pll_lock_cycles=50 $(4) > $(XCHECK_BUILD)/$(1).log 2>&1
endef

# Run from reset through link lock, the first field, a link pull, holdover and the relock,
# with the players playing and host packets throughout
release-xcheck: $(XCHECK_BUILD)/card.v $(XCHECK_BUILD)/packets.hex
	@echo "release: four-state run of the card through link lock, a link pull and the relock, players playing"
	@start=$$(date +%s); \
	$(call xcheck_run,tb,$<,10800,$(XCHECK_HOST)) & run=$$!; \
	while kill -0 $$run 2> /dev/null; do \
		sleep 60; grep '^tb_xcheck' $(XCHECK_BUILD)/tb.log 2> /dev/null | tail -1; \
	done; \
	wait $$run; status=$$?; \
	grep '^tb_xcheck' $(XCHECK_BUILD)/tb.log; \
	echo "release: four-state run took $$(( $$(date +%s) - start )) s"; exit $$status

# An uninitialized power-on counter must show as an unknown output
release-xcheck-bad: $(XCHECK_BUILD)/card.v
	@echo "release: four-state run with the genlock power-on counter left uninitialized"
	@sed 's/reg \[10:0\] \\clocks.power_on_count  = 11.h000;/reg [10:0] \\clocks.power_on_count ;/' $< \
		> $(XCHECK_BUILD)/card_bad.v
	@! cmp -s $< $(XCHECK_BUILD)/card_bad.v || { echo "release: FAIL fault not planted"; exit 1; }
	@if $(call xcheck_run,tb_bad,$(XCHECK_BUILD)/card_bad.v,1800,+through=reset); then \
		echo "release: FAIL the four-state run passed a planted unknown"; exit 1; fi
	@grep -q 'vcxo_steer .* FAIL' $(XCHECK_BUILD)/tb_bad.log \
		|| { echo "release: FAIL the planted unknown was not seen on vcxo_steer"; exit 1; }
	@echo "release: caught: $$(grep -m1 'vcxo_steer' $(XCHECK_BUILD)/tb_bad.log | sed 's/  */ /g')"
	@echo "release: four-state run with the reset requests taken straight from a register bus output left out of reset"
	@sed -e 's/\\clocks\.request_q  <= _[0-9]*_;/\\clocks.request_q  <= \\core.registers.reset_request ;/' \
		-e 's/if (\\clocks\.memory_sync\.chain \[2\]) \\core\.registers\.reset_request  <=/if (1 == 0) \\core.registers.reset_request  <=/' \
		$< > $(XCHECK_BUILD)/card_bad_request.v
	@! cmp -s $< $(XCHECK_BUILD)/card_bad_request.v || { echo "release: FAIL request fault not planted"; exit 1; }
	@if $(call xcheck_run,tb_bad_request,$(XCHECK_BUILD)/card_bad_request.v,1800,+through=reset); then \
		echo "release: FAIL the four-state run passed unknown reset requests"; exit 1; fi
	@grep -q 'request_q .* FAIL' $(XCHECK_BUILD)/tb_bad_request.log \
		|| { echo "release: FAIL the planted unknown was not seen on request_q"; exit 1; }
	@echo "release: caught: $$(grep -m1 'request_q' $(XCHECK_BUILD)/tb_bad_request.log | sed 's/  */ /g')"

# Run the bridge smoke test on the synthesized netlist
# The Yosys cell library gives DP16KD as a black box only, so the library's logic
# cells are read without cells_sim.v and the block RAM comes from tb/netlist.
NETLIST_BUILD := $(RELEASE_BUILD)/netlist

$(NETLIST_BUILD)/card_netlist.v: $(RELEASE_NETLIST)
	@mkdir -p $(@D)
	@echo "release: writing the synthesized netlist as Verilog"
	@yosys -q -p "read_json $<; write_verilog -noattr $@"

release-netlist: $(NETLIST_BUILD)/card_netlist.v
	@echo "release: compiling the netlist with the Yosys ECP5 cell models"
	@iverilog -g2012 -DNO_INCLUDES -I$(ECP5_SHARE) -s tb_netlist -o $(NETLIST_BUILD)/tb tb/netlist/tb_netlist.sv \
		$< $(ECP5_SHARE)/common_sim.vh $(ECP5_SHARE)/ccu2c_sim.vh tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v \
		$(NETLIST_MODELS) \
		tb/models/bridge_chip.sv tb/models/oscillator.sv
	@echo "release: running the bridge smoke test on the netlist"
	@set -o pipefail; timeout 7200 vvp -n $(NETLIST_BUILD)/tb +pll_lock_cycles=20 | tee $(NETLIST_BUILD)/run.log
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_BUILD)/run.log

# Tie one bridge data output register to zero and expect the smoke test to fail
release-netlist-bad: $(NETLIST_BUILD)/card_netlist.v
	@echo "release: netlist smoke test with bridge data bit 3 tied low"
	@sed 's/\.DI(\\core\.bridge_data_out \[3\]),/.DI(1'"'"'h0),/' $< > $(NETLIST_BUILD)/card_netlist_bad.v
	@! cmp -s $< $(NETLIST_BUILD)/card_netlist_bad.v || { echo "release: FAIL fault not planted"; exit 1; }
	@iverilog -g2012 -DNO_INCLUDES -I$(ECP5_SHARE) -s tb_netlist -o $(NETLIST_BUILD)/tb_bad tb/netlist/tb_netlist.sv \
		$(NETLIST_BUILD)/card_netlist_bad.v $(ECP5_SHARE)/common_sim.vh $(ECP5_SHARE)/ccu2c_sim.vh \
		tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v $(NETLIST_MODELS) tb/models/bridge_chip.sv tb/models/oscillator.sv
	@timeout 7200 vvp -n $(NETLIST_BUILD)/tb_bad +pll_lock_cycles=20 > $(NETLIST_BUILD)/run_bad.log 2>&1; \
		status=$$?; tail -3 $(NETLIST_BUILD)/run_bad.log; \
		if [ $$status -eq 124 ]; then echo "release: FAIL the planted netlist run timed out"; exit 1; fi; \
		if grep -q '^[1-9][0-9]* passed, 0 failed$$' $(NETLIST_BUILD)/run_bad.log; then \
			echo "release: FAIL the smoke test passed a netlist with a planted fault"; exit 1; fi; \
		grep -q 'IDENTIFICATION.*failed\|^[0-9]* passed, [1-9][0-9]* failed$$' $(NETLIST_BUILD)/run_bad.log \
			|| { echo "release: FAIL the planted fault was not reported"; exit 1; }; \
		echo "release: caught: the smoke test failed on the planted netlist fault"

# Line coverage of every CI group of the top-level testbench, merged
COVERAGE_BUILD := $(abspath $(RELEASE_BUILD))/coverage
COVERAGE_JOBS ?= 6
override COVERAGE_MINIMUM := 90
COVERAGE_BENCH = $(sort $(wildcard tb/top/*.sv tb/top/*.svh tb/top/*.cpp tb/top/*.hpp))

# Name each run as its group, with the seed after an underscore where it is not the default
COVERAGE_RUNS = $(TBTOP_GROUPS) $(addprefix delay_,$(TBTOP_DELAY_SEEDS)) $(TBTOP_CASES) $(TBTOP_COVERAGE_GROUPS)

# Stamp the testbench sources in the recipe, because mk/tbtop.mk is read after this file
$(COVERAGE_BUILD)/inputs.sha256: build-force
	@mkdir -p $(@D)
	@$(MAKE) --no-print-directory $(TBTOP_LIBS)
	@{ sha256sum $(TBTOP_RTL) $(TBTOP_MODELS) $(COVERAGE_BENCH) $(TBTOP_LIBS) mk/tbtop.mk mk/release.mk; \
		verilator --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "release: coverage build inputs changed"; fi

$(COVERAGE_BUILD)/tb_top: $(COVERAGE_BUILD)/inputs.sha256
	@echo "release: building the top-level testbench with line coverage"
	@rm -rf $(@D)/obj
	@$(call TBTOP_VERILATOR,$(TBTOP_ACTIVE_LINES),$(TBTOP_FRAMES)) --coverage-line -Mdir $(@D)/obj -o $@ \
		$(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# Run every group from power-up, each writing its own coverage file
coverage-runs: $(COVERAGE_BUILD)/tb_top
	@rm -rf $(COVERAGE_BUILD)/runs && mkdir -p $(COVERAGE_BUILD)/runs
	@echo "release: running $(words $(COVERAGE_RUNS)) groups with coverage, $(COVERAGE_JOBS) at a time"
	@start=$$(date +%s); \
	printf '%s\n' $(COVERAGE_RUNS) | xargs -P $(COVERAGE_JOBS) -I{} sh -c '\
		run={}; group=$${run%_[0-9]}; seed=$${run##*_}; case $$seed in [0-9]) ;; *) seed=$(TBTOP_SEED);; esac; \
		cd $(COVERAGE_BUILD)/runs; \
		timeout 3600 ../tb_top +seed=$$seed +verilator+seed+$$seed +limit_ms=$(TBTOP_LIMIT_MS) +returns=2 \
			+scenarios=$$group +verilator+coverage+file+$$run.dat > $$run.log 2>&1; \
		echo "release: $$run ended with status $$?, $$(grep -E "^[0-9]+ passed" $$run.log || echo "no tally")"'; \
	echo "release: coverage runs took $$(( $$(date +%s) - start )) s"

# Merge the runs and judge the lines of every RTL file. A run that stopped early or wrote
# no coverage file fails the target. Failed checks of the scenarios are listed, and
# tbtop-test and tbtop-cases judge them.
release-coverage: coverage-runs
	@cd $(COVERAGE_BUILD)/runs && bad=""; for run in $(COVERAGE_RUNS); do \
		if [ ! -s $$run.dat ] || ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$run.log \
			|| grep -qE 'time limit of .* reached|stopped after' $$run.log; then bad="$$bad $$run"; fi; done; \
	if [ -n "$$bad" ]; then echo "release: FAIL, runs that did not finish or left no coverage file:$$bad"; exit 1; fi
	@python3 tb/top/tally.py --logs $(COVERAGE_BUILD)/runs --groups $(COVERAGE_RUNS) \
		--misses tb/top/known_misses.txt > $(COVERAGE_BUILD)/tally.log || true
	@echo "release: checks of the coverage runs: $$(tail -1 $(COVERAGE_BUILD)/tally.log)"
	@grep 'FAIL,' $(COVERAGE_BUILD)/tally.log | sed 's/^tbtop: /release:   /' || true
	@verilator_coverage --write $(COVERAGE_BUILD)/merged.dat \
		$(foreach run,$(COVERAGE_RUNS),$(COVERAGE_BUILD)/runs/$(run).dat)
	@python3 scripts/release/line_coverage.py $(COVERAGE_BUILD)/merged.dat --minimum $(COVERAGE_MINIMUM) \
		--markdown $(COVERAGE_BUILD)/coverage.md --uncovered $(COVERAGE_BUILD)/uncovered.txt \
		$(sort $(wildcard rtl/*.sv))

# Check the release checks themselves on inputs that must fail
release-selftest:
	@python3 scripts/release/selftest.py

# Field update images. The golden image is release 1.0 (commit 4016f43) exported with git
# and placed and routed by its own release flow on its committed seed. Its plain pack must
# be release 1.0's bitstream, whose SHA-256 is recorded here.
GOLDEN_COMMIT := 4016f43
GOLDEN_PLAIN_BYTES := 1259363
GOLDEN_PLAIN_SHA256 := 08a4bdea4dbd3d64f74dffa7d690f42f949f70847f307d18e9f507c42e086c88
IMAGE_BUILD := $(RELEASE_BUILD)/images
GOLDEN_SOURCE := $(IMAGE_BUILD)/golden_source
GOLDEN_ROUTED := $(GOLDEN_SOURCE)/build/release/pnr/seed1

# Read the VERSION constant of a register bus source as plain hex digits
version_of = $$(sed -n "s/.*localparam logic \[31:0\] VERSION *= *32'h\([0-9A-Fa-f_]*\);.*/\1/p" $(1) | tr -d _ | tr a-f A-F)

release-golden:
	@mkdir -p $(GOLDEN_SOURCE)
	@echo "release: exporting commit $(GOLDEN_COMMIT) and running its place and route of seed 1"
	@find $(GOLDEN_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git archive $(GOLDEN_COMMIT) | tar -x -C $(GOLDEN_SOURCE)
	@$(MAKE) --no-print-directory -C $(GOLDEN_SOURCE) release-seeds RELEASE_SEEDS=1 BUILD=build
	@[ "$$(cat $(GOLDEN_ROUTED)/status 2>/dev/null)" = 0 ] || { echo "release: FAIL the golden seed did not route"; exit 1; }
	@version=$(call version_of,$(GOLDEN_SOURCE)/rtl/register_bus.sv); [ "$$version" = 00010000 ] \
		|| { echo "release: FAIL the golden sources give VERSION $$version"; exit 1; }
	@ecppack --compress $(GOLDEN_ROUTED)/top.config $(IMAGE_BUILD)/golden_plain.bit
	@[ "$$(stat -c %s $(IMAGE_BUILD)/golden_plain.bit)" = $(GOLDEN_PLAIN_BYTES) ] \
		&& echo "$(GOLDEN_PLAIN_SHA256)  $(IMAGE_BUILD)/golden_plain.bit" | sha256sum --check --quiet \
		|| { echo "release: FAIL the rebuilt golden image does not pack to release 1.0's bitstream"; exit 1; }
	@echo "release: the rebuild packs to release 1.0's $(GOLDEN_PLAIN_BYTES)-byte bitstream"
	@ecppack --compress --bootaddr 0x810000 $(GOLDEN_ROUTED)/top.config $(IMAGE_BUILD)/golden.bit
	@python3 scripts/update_image.py $(IMAGE_BUILD)/golden.bit --inspect

# A card in the field holds release 1.1 (commit 84ebb18) in its second image area. It is rebuilt
# like the golden image and packed as that release's update image. The record of release 1.1
# keeps its bitstream's size and the first and last digits of its SHA-256, which the plain
# pack must match.
PREVIOUS_COMMIT := 84ebb18
PREVIOUS_VERSION := 00010001
PREVIOUS_PLAIN_BYTES := 1265236
PREVIOUS_PLAIN_SHA256 := ^b9920624[0-9a-f]{49}4f7709c$$
PREVIOUS_SOURCE := $(IMAGE_BUILD)/previous_source
PREVIOUS_ROUTED := $(PREVIOUS_SOURCE)/build/release/pnr/seed1

release-previous-image:
	@mkdir -p $(PREVIOUS_SOURCE)
	@echo "release: exporting commit $(PREVIOUS_COMMIT) and running its place and route of seed 1"
	@find $(PREVIOUS_SOURCE) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_SOURCE)
	@$(MAKE) --no-print-directory -C $(PREVIOUS_SOURCE) release-seeds RELEASE_SEEDS=1 BUILD=build
	@[ "$$(cat $(PREVIOUS_ROUTED)/status 2>/dev/null)" = 0 ] || { echo "release: FAIL the previous release's seed did not route"; exit 1; }
	@version=$(call version_of,$(PREVIOUS_SOURCE)/rtl/register_bus.sv); [ "$$version" = $(PREVIOUS_VERSION) ] \
		|| { echo "release: FAIL the previous release's sources give VERSION $$version"; exit 1; }
	@ecppack --compress $(PREVIOUS_ROUTED)/top.config $(IMAGE_BUILD)/previous_plain.bit
	@digest=$$(sha256sum $(IMAGE_BUILD)/previous_plain.bit | cut -d' ' -f1); \
	echo "release: the previous release packs to $$(stat -c %s $(IMAGE_BUILD)/previous_plain.bit) bytes, SHA-256 $$digest"; \
	[ "$$(stat -c %s $(IMAGE_BUILD)/previous_plain.bit)" = $(PREVIOUS_PLAIN_BYTES) ] && echo "$$digest" | grep -Eq '$(PREVIOUS_PLAIN_SHA256)' \
		|| { echo "release: FAIL the rebuilt previous release does not pack to release 1.1's bitstream"; exit 1; }
	@echo "release: the rebuild packs to release 1.1's $(PREVIOUS_PLAIN_BYTES)-byte bitstream"
	@ecppack --compress --bootaddr 0x000000 $(PREVIOUS_ROUTED)/top.config $(IMAGE_BUILD)/previous.bit
	@python3 scripts/update_image.py $(IMAGE_BUILD)/previous.bit --inspect

# The second image is the committed seed of this release. FIELD_UPDATE_CONFIG can point
# at another routed configuration, such as the golden one, to try the bench without it.
FIELD_UPDATE_CONFIG ?= $(RELEASE_COMMITTED)/top.config
FIELD_UPDATE_VERSION ?= 00010002

release-update-image:
	@mkdir -p $(IMAGE_BUILD)
	@version=$(call version_of,rtl/register_bus.sv); [ "$$version" = $(FIELD_UPDATE_VERSION) ] \
		|| { echo "release: FAIL the sources give VERSION $$version, the second image must give $(FIELD_UPDATE_VERSION)"; exit 1; }
	@[ "$(FIELD_UPDATE_CONFIG)" != "$(RELEASE_COMMITTED)/top.config" ] || $(MAKE) --no-print-directory release-seeds
	@echo "release: packing the second image from $(FIELD_UPDATE_CONFIG)"
	@ecppack --compress --bootaddr 0x000000 $(FIELD_UPDATE_CONFIG) $(IMAGE_BUILD)/update.bit
	@python3 scripts/update_image.py $(IMAGE_BUILD)/update.bit --inspect

# Write the whole flash, check it against the flash map and catch its planted faults. Then
# write the flash of a card that runs the previous release, and the flash that updating it leaves.
release-images: release-golden release-previous-image release-update-image
	$(call flash_image_check,$(IMAGE_BUILD)/golden.bit,$(IMAGE_BUILD)/update.bit,$(IMAGE_BUILD))
	@echo "release: writing the flash of a card that runs the previous release"
	@python3 $(FLASH_TOOL) $(IMAGE_BUILD)/previous.bit --flash-image $(IMAGE_BUILD)/golden.bit -o $(IMAGE_BUILD)/field.bin
	@set -o pipefail; python3 $(FLASH_TOOL) $(IMAGE_BUILD)/previous.bit --check-flash $(IMAGE_BUILD)/field.bin \
		--golden $(IMAGE_BUILD)/golden.bit | tee $(IMAGE_BUILD)/field_check.log
	@python3 $(FLASH_TOOL) $(IMAGE_BUILD)/update.bit --flash-image $(IMAGE_BUILD)/golden.bit \
		--previous $(IMAGE_BUILD)/previous.bit -o $(IMAGE_BUILD)/field_updated.bin

# Write the second image through the flash writer, one case a run, three at a time by default.
# The first cases start from a card that holds the golden image alone, the over cases from a
# card that runs the previous release.
FIELD_UPDATE_CASES := complete erase program record reload \
	over_complete over_erase over_program over_record over_reload
FIELD_UPDATE_BUILD := $(abspath $(IMAGE_BUILD))/bench
FIELD_UPDATE_JOBS ?= 3

release-field-update: release-images $(FLASH_BUILD)/unit/flash_tb
	@test -n "$(strip $(FIELD_UPDATE_CASES))" || { echo "release: FAIL no field update case given"; exit 1; }
	@mkdir -p $(FIELD_UPDATE_BUILD)
	@python3 $(FLASH_TOOL) $(IMAGE_BUILD)/golden.bit --factory -o $(FIELD_UPDATE_BUILD)/factory.bin
	@python3 $(FLASH_TOOL) $(IMAGE_BUILD)/update.bit --reload -o $(FIELD_UPDATE_BUILD)/sequence.txt
	@python3 $(FLASH_TOOL) $(IMAGE_BUILD)/update.bit --boot -o $(FIELD_UPDATE_BUILD)/boot.txt
	@python3 $(FLASH_TOOL) $(IMAGE_BUILD)/previous.bit --boot -o $(FIELD_UPDATE_BUILD)/boot_previous.txt
	@echo "release: running the field update bench, cases $(FIELD_UPDATE_CASES)"
	@printf '%s\n' $(FIELD_UPDATE_CASES) | xargs -P $(FIELD_UPDATE_JOBS) -I{} sh -c 'start=$$(date +%s); \
		case {} in \
		over_*) start_flash=$(abspath $(IMAGE_BUILD))/field.bin; final_flash=$(abspath $(IMAGE_BUILD))/field_updated.bin; \
			previous_inputs="+image_p=$(abspath $(IMAGE_BUILD))/previous.bit +boot_p=$(FIELD_UPDATE_BUILD)/boot_previous.txt";; \
		*) start_flash=$(FIELD_UPDATE_BUILD)/factory.bin; final_flash=$(abspath $(IMAGE_BUILD))/flash.bin; previous_inputs="";; \
		esac; \
		$(FLASH_BUILD)/unit/flash_tb +whole_image={} +limit_ms=30000 +factory=$$start_flash $$previous_inputs \
		+image_a=$(abspath $(IMAGE_BUILD))/update.bit +sequence_a=$(FIELD_UPDATE_BUILD)/sequence.txt \
		+boot_a=$(FIELD_UPDATE_BUILD)/boot.txt +flash_image=$$final_flash \
		> $(FIELD_UPDATE_BUILD)/{}.log 2>&1; \
		echo "release: field update case {} took $$(( $$(date +%s) - start )) s, $$(grep -E "^[0-9]+ passed" $(FIELD_UPDATE_BUILD)/{}.log || echo "no tally")"'
	@failed=""; for name in $(FIELD_UPDATE_CASES); do \
		grep -q "^[1-9][0-9]* passed, 0 failed$$" $(FIELD_UPDATE_BUILD)/$$name.log || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "release: FAIL field update cases:$$failed"; \
		grep -h "^FAILED" $(addprefix $(FIELD_UPDATE_BUILD)/,$(addsuffix .log,$(FIELD_UPDATE_CASES))) | head -20; exit 1; fi
	@echo "release: every field update case passed"
	@echo "release: field update bench on a card from the field with one bit of its boot record inverted"
	@python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[0x800008] ^= 0x01; \
		open(sys.argv[2], 'wb').write(data)" $(IMAGE_BUILD)/field.bin $(FIELD_UPDATE_BUILD)/field_bad_record.bin
	@$(FLASH_BUILD)/unit/flash_tb +whole_image=over_reload +limit_ms=30000 +stop_after_failure \
		+factory=$(FIELD_UPDATE_BUILD)/field_bad_record.bin +image_p=$(abspath $(IMAGE_BUILD))/previous.bit \
		+boot_p=$(FIELD_UPDATE_BUILD)/boot_previous.txt +image_a=$(abspath $(IMAGE_BUILD))/update.bit \
		+sequence_a=$(FIELD_UPDATE_BUILD)/sequence.txt +boot_a=$(FIELD_UPDATE_BUILD)/boot.txt \
		> $(FIELD_UPDATE_BUILD)/bad_record.log 2>&1 || true
	@grep -q "^FAILED card from the field holds image P and boots it: no valid boot record" $(FIELD_UPDATE_BUILD)/bad_record.log \
		|| { echo "release: FAIL the damaged boot record of the field card was not reported"; exit 1; }
	@echo "release: caught: $$(grep -m1 '^FAILED card from the field' $(FIELD_UPDATE_BUILD)/bad_record.log)"
