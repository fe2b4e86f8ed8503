# Top-level testbench: the card in Verilator against the C++ model

TBTOP_BUILD := $(abspath $(BUILD))/tbtop
TBTOP_MODELS := $(sort $(wildcard tb/models/ecp5/*.sv)) tb/models/oscillator.sv tb/models/vcxo.sv \
	tb/models/link_source.sv tb/models/link_sink.sv tb/models/bridge_chip.sv \
	tb/models/sdram_part.sv tb/models/sdram_channel.sv tb/unit/flash/flash_memory_model.sv
TBTOP_BENCH := tb/top/tb_top.sv tb/top/harness.cpp tb/top/cases.cpp tb/top/chroma.cpp
TBTOP_INCLUDES = $(sort $(wildcard tb/top/*.svh)) tb/top/cases.hpp

TBTOP_RTL = $(sort $(wildcard rtl/*.sv))
TBTOP_LIBS := $(TBTOP_BUILD)/model/libclipmodel.a $(TBTOP_BUILD)/model/libclipgen.a

TBTOP_ACTIVE_LINES ?= 4
TBTOP_FRAMES ?= 2
TBTOP_SEED ?= 1
TBTOP_LIMIT_MS ?= 60

# The third argument gives extra options, +define+TBTOP_FAST for the fast board
# models of long runs (sampled link input, see tb/top/README.md)
TBTOP_BUILD_JOBS ?= 8
TBTOP_VERILATOR = verilator --binary --timing -j $(TBTOP_BUILD_JOBS) -O2 --timescale 1ps/1ps \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
	--top-module tb_top -GACTIVE_LINES=$(1) -GFRAMES=$(2) $(3) +incdir+$(abspath tb/top) \
	-CFLAGS "-O2 -std=c++17 -I$(abspath model) -I$(abspath tests/cases)" \
	-LDFLAGS "-L$(TBTOP_BUILD)/model -lclipmodel -lclipgen"

.PHONY: tbtop-test tbtop-full tbtop-acceptance tbtop-force
tbtop-force:

# The CI groups and the case groups share one build and run side by side, and the
# planted copy of the RTL builds beside them
TEST_TARGETS += tbtop-test+tbtop-cases+tbtop-planted
# tbtop-full and tbtop-acceptance run within the release target

# Model libraries, built in this area with the model's own makefile
$(TBTOP_LIBS): tbtop-force
	@mkdir -p $(TBTOP_BUILD)/model
	@$(MAKE) --no-print-directory -s -C model BUILD=$(TBTOP_BUILD)/model \
		$(TBTOP_BUILD)/model/libclipmodel.a $(TBTOP_BUILD)/model/libclipgen.a

# Rewrite a stamp only when the sources, the size or the tools change
$(TBTOP_BUILD)/%/inputs.sha256: tbtop-force $(TBTOP_LIBS)
	@mkdir -p $(@D)
	@{ sha256sum $(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) $(TBTOP_INCLUDES) $(TBTOP_LIBS) mk/tbtop.mk; \
		verilator --version; echo $*; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tbtop: inputs of $* changed"; fi

# Build one size: ci (short fields, bit-level links), cifast (short fields, fast
# models) or full (540 active lines, fast models)
# The fast builds leave out Verilator's zero-delay scheduling, which took a third
# of their run time. No wait in their models can round to zero, and a #0 at run
# time stops the run with a ZERODLY error. The bit-level build keeps it, because
# its DELAYF waits zero time at tap 0. Link-time optimization lets the compiler
# inline part of Verilator's scheduler into the evaluation loop.
TBTOP_FAST := +define+TBTOP_FAST --no-sched-zero-delay \
	-CFLAGS -flto=$(TBTOP_BUILD_JOBS) -LDFLAGS "-O2 -flto=$(TBTOP_BUILD_JOBS)"

$(TBTOP_BUILD)/ci/tb_top: $(TBTOP_BUILD)/ci/inputs.sha256
	@echo "tbtop: building the testbench, $(TBTOP_ACTIVE_LINES) active lines, $(words $(TBTOP_RTL)) RTL files"
	@rm -rf $(@D)/obj
	@start=$$(date +%s); \
	$(call TBTOP_VERILATOR,$(TBTOP_ACTIVE_LINES),$(TBTOP_FRAMES)) -Mdir $(@D)/obj -o $@ \
		$(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }; \
	echo "tbtop: build took $$(( $$(date +%s) - start )) s"

$(TBTOP_BUILD)/cifast/tb_top: $(TBTOP_BUILD)/cifast/inputs.sha256
	@echo "tbtop: building the testbench with fast models, $(TBTOP_ACTIVE_LINES) active lines"
	@rm -rf $(@D)/obj
	@$(call TBTOP_VERILATOR,$(TBTOP_ACTIVE_LINES),$(TBTOP_FRAMES),$(TBTOP_FAST)) -Mdir $(@D)/obj -o $@ \
		$(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

# The full build is compiled twice: once instrumented, to record the profile of
# the first milliseconds of the acceptance run, and then optimized with that
# profile, which takes about a fifth off the run time. Both compiles use the
# same object folder, because the profile files are named after the objects.
TBTOP_PROFILE_MS ?= 12
TBTOP_PROFILE_ARGS = $(filter-out +limit_ms=%,$(TBTOP_ACCEPTANCE_ARGS)) +limit_ms=$(TBTOP_PROFILE_MS)

$(TBTOP_BUILD)/full/tb_top: $(TBTOP_BUILD)/full/inputs.sha256
	@echo "tbtop: building the full-field testbench with fast models, instrumented"
	@rm -rf $(@D)/obj $(@D)/profile
	@$(call TBTOP_VERILATOR,540,1,$(TBTOP_FAST) -CFLAGS -fprofile-generate=$(@D)/profile \
		-LDFLAGS -fprofile-generate=$(@D)/profile) -Mdir $(@D)/obj -o $(@D)/tb_top_profile \
		$(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }
	@echo "tbtop: recording the profile of the first $(TBTOP_PROFILE_MS) ms of the acceptance run"
	@$(@D)/tb_top_profile +seed=1 +verilator+seed+1 $(TBTOP_PROFILE_ARGS) > $(@D)/profile.log 2>&1; \
	grep -q '^tb_top: time limit of $(TBTOP_PROFILE_MS) ms reached' $(@D)/profile.log \
		|| { tail -20 $(@D)/profile.log; echo "tbtop: FAIL, the profile run stopped early"; exit 1; }
	@echo "tbtop: building the full-field testbench with its profile"
	@find $(@D)/obj \( -name '*.o' -o -name '*.a' -o -name '*.gch' \) -delete
	@rm -f $(@D)/tb_top_profile
	@$(call TBTOP_VERILATOR,540,1,$(TBTOP_FAST) -CFLAGS "-fprofile-use=$(@D)/profile -fprofile-correction") \
		-Mdir $(@D)/obj -o $@ $(TBTOP_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) >> $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }
	@grep -c 'profile count data file not found' $(@D)/build.log | sed 's/^/tbtop: objects without a profile: /'

# Run the scenario groups side by side, each from power-up, and the planted faults
# beside them. Every failed check must be a listed miss, and every planted fault
# must be caught by its named check.
TBTOP_GROUPS := play resets_bd resets_mp resets_first link cueloop
TBTOP_DELAY_SEEDS := 2 3
# One more power-up in which the right PLL locks 1,000 input periods after the left, so
# that the pixel reset ends before the right SCLK reset
TBTOP_DELAY_LATE_SEED := 2
TBTOP_DELAY_LOGS = $(addprefix delay,$(TBTOP_DELAY_SEEDS)) delay_late
TBTOP_PLANTS := scoreboard:play:1:playback.*link.0.bit-exact.*FAILED memory:bringup:2:SDRAM.holds.the.image.*FAILED \
	resetport:bringup:3:transfer.in.reset..bridge.bus.active holdover:link:14:link.0.bit-exact.through.the.pull.*FAILED

# TBTOP_FLAVOUR=cifast runs the same scenario on the fast models, with its logs in
# their own folder, to compare the two
TBTOP_FLAVOUR ?= ci

tbtop-test: $(TBTOP_BUILD)/$(TBTOP_FLAVOUR)/tb_top
	@echo "tbtop: running $(TBTOP_GROUPS) and $(words $(TBTOP_PLANTS)) planted faults, seed $(TBTOP_SEED)"
	@start=$$(date +%s); \
	for group in $(TBTOP_GROUPS); do \
		timeout 1800 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +limit_ms=$(TBTOP_LIMIT_MS) \
			+scenarios=$$group > $(TBTOP_BUILD)/$(TBTOP_FLAVOUR)/$$group.log 2>&1 & \
	done; \
	for plant in $(TBTOP_PLANTS); do \
		name=$${plant%%:*}; rest=$${plant#*:}; group=$${rest%%:*}; rest=$${rest#*:}; fault=$${rest%%:*}; \
		timeout 1800 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +limit_ms=$(TBTOP_LIMIT_MS) \
			+scenarios=$$group +plant=$$fault > $(TBTOP_BUILD)/$(TBTOP_FLAVOUR)/plant_$$name.log 2>&1 & \
	done; \
	for seed in $(TBTOP_DELAY_SEEDS); do \
		timeout 1800 $< +seed=$$seed +verilator+seed+$$seed +limit_ms=$(TBTOP_LIMIT_MS) \
			+scenarios=delay > $(TBTOP_BUILD)/$(TBTOP_FLAVOUR)/delay$$seed.log 2>&1 & \
	done; \
	timeout 1800 $< +seed=$(TBTOP_DELAY_LATE_SEED) +verilator+seed+$(TBTOP_DELAY_LATE_SEED) +limit_ms=$(TBTOP_LIMIT_MS) \
		+scenarios=delay +right_pll_lock_cycles=1000 > $(TBTOP_BUILD)/$(TBTOP_FLAVOUR)/delay_late.log 2>&1 & \
	while [ -n "$$(jobs -r)" ]; do \
		sleep 60; \
		for group in $(TBTOP_GROUPS); do \
			echo "tbtop: $$group at $$(grep -E '^tb_top: [0-9.]+ ms' $(TBTOP_BUILD)/$(TBTOP_FLAVOUR)/$$group.log | tail -1 | cut -d' ' -f2-3)"; \
		done; \
	done; \
	wait; \
	echo "tbtop: runs took $$(( $$(date +%s) - start )) s"
	@python3 tb/top/tally.py --logs $(TBTOP_BUILD)/$(TBTOP_FLAVOUR) --groups $(TBTOP_GROUPS) $(TBTOP_DELAY_LOGS) \
		--misses tb/top/known_misses.txt \
		--plants $(foreach p,$(TBTOP_PLANTS),$(word 1,$(subst :, ,$(p))):$(word 4,$(subst :, ,$(p)))) \
		--delays play $(TBTOP_DELAY_LOGS)

# One full 1080i field of four players from two-field clips, outside CI. The clips
# are written straight into the SDRAM models, because loading 949,000 words
# through the bridge takes about 100 ms of simulated time. The acceptance run
# plays 120 fields with host writes and a link pull.
tbtop-full: $(TBTOP_BUILD)/full/tb_top
	@echo "tbtop: running one full field"
	@set -o pipefail; start=$$(date +%s); \
	timeout 14400 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +scenarios=full +clip_fields=2 +preload +limit_ms=200 \
		| tee $(TBTOP_BUILD)/full/run.log | grep --line-buffered -E '^(tb_top|harness|[0-9]+ passed)'; \
	echo "tbtop: full field took $$(( $$(date +%s) - start )) s"
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(TBTOP_BUILD)/full/run.log \
		|| { echo "tbtop: FAIL, see $(TBTOP_BUILD)/full/run.log"; exit 1; }

# The acceptance run: 120 full fields from the first cue, with the clips of
# 93% of the memory preloaded and uploads through the bridge throughout
# The mixer runs at a corner of the input tolerance for the whole run
TBTOP_ACCEPTANCE_LINK := +mixer_offset_ppm=-10 +vcxo_centre_ppm=20 +mixer_drift_ppm=3 +mixer_drift_period_us=3000 \
	+link_jitter_ps=300 +link_isi_ps=250 +link_closure_ps=450 +link_skew_ps=180,-180,120,-60,0
TBTOP_ACCEPTANCE_ARGS := +scenarios=acceptance +preload +clip_fields=8 +noise_fields=23 +limit_ms=2300 \
	$(TBTOP_ACCEPTANCE_LINK)

tbtop-acceptance: $(TBTOP_BUILD)/full/tb_top
	@echo "tbtop: running the 120-field acceptance"
	@set -o pipefail; start=$$(date +%s); \
	timeout 86400 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) $(TBTOP_ACCEPTANCE_ARGS) \
		| tee $(TBTOP_BUILD)/full/acceptance.log | grep --line-buffered -E '^(tb_top|harness: (clip|[0-9]+ memory)|[0-9]+ passed)'; \
	echo "tbtop: acceptance took $$(( $$(date +%s) - start )) s"
	@grep -q '^[1-9][0-9]* passed, 0 failed$$' $(TBTOP_BUILD)/full/acceptance.log \
		|| { echo "tbtop: FAIL, see $(TBTOP_BUILD)/full/acceptance.log"; exit 1; }

# Link and gearbox models with 300 ps of jitter on every pair: words must pass intact,
# and each planted fault must be caught
TBTOP_LINK_SOURCES := tb/models/ecp5/EHXPLLL.sv tb/models/ecp5/ECLKSYNCB.sv tb/models/ecp5/CLKDIVF.sv \
	tb/models/ecp5/ODDRX2F.sv tb/models/ecp5/DELAYF.sv tb/models/ecp5/IDDRX2F.sv tb/models/vcxo.sv \
	tb/models/link_source.sv tb/models/link_sink.sv \
	tb/top/tb_link_models.sv tb/top/link_models.cpp

$(TBTOP_BUILD)/links/inputs.sha256: tbtop-force
	@mkdir -p $(@D)
	@{ sha256sum $(TBTOP_LINK_SOURCES) mk/tbtop.mk; verilator --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "tbtop: link model sources changed"; fi

$(TBTOP_BUILD)/links/tb_link_models: $(TBTOP_BUILD)/links/inputs.sha256
	@echo "tbtop: building the link model check"
	@rm -rf $(@D)/obj
	@verilator --binary --timing -j 8 -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_link_models -Mdir $(@D)/obj -o $@ $(TBTOP_LINK_SOURCES) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

tbtop-links: $(TBTOP_BUILD)/links/tb_link_models
	@echo "tbtop: link and gearbox models"
	@$< +verilator+seed+3 > $(TBTOP_BUILD)/links/run.log 2>&1; \
	grep '^tb_link_models\|passed' $(TBTOP_BUILD)/links/run.log | sed 's/^/  /'; \
	grep -q '^3 passed, 0 failed$$' $(TBTOP_BUILD)/links/run.log || { echo "tbtop: FAIL link model check"; exit 1; }
	@for fault in 1 2 3 4; do \
		$< +verilator+seed+3 +plant=$$fault > $(TBTOP_BUILD)/links/plant$$fault.log 2>&1; \
		if grep -q '^3 passed, 0 failed$$' $(TBTOP_BUILD)/links/plant$$fault.log; then \
			echo "tbtop: FAIL planted fault $$fault passed the link model check"; exit 1; fi; \
		echo "tbtop: planted fault $$fault caught: $$(grep -m1 -E 'sink 0 words|[1-9][0-9]* wrong' $(TBTOP_BUILD)/links/plant$$fault.log)"; \
	done

.PHONY: tbtop-links
TEST_TARGETS += tbtop-links

# Cases from the specification, each group from power-up, side by side. The CI groups
# take a few minutes each; the full set adds random link returns and the rate changes.
# The chroma group is the longest, so it starts first
TBTOP_CASES := chroma cases_commands cases_faults cases_protocol cases_rephase cases_commit cases_unsupported
# Play and loop after a still, a stop and an ended play
TBTOP_CASES += cases_players
# The first point of the re-phase group: the same first active line cut after its first samples
TBTOP_CASES += rephase_first
# Register writes, the command queue, a commit and a lane flush at their limits
TBTOP_CASES += limits
TBTOP_CASES_FULL := cases_rephase_2 cases_rephase_3 cases_rephase_4 cases_rate chroma_links
# Re-phases placed at the first, a middle and the last active line, and after a pixel
# reset, about 25 minutes
TBTOP_CASES_FULL += rephase_points
# Input link tolerance: the cheapest corner (mixer -10 ppm, VCXO centre +20 ppm, 3 ppm of
# wander at 3 ms, 300 ps of jitter) and the link counts in CI, the other corners at both
# rates and wander periods, the usable skew ends, the cases beyond the tolerance, the
# steering limits and the sticky unsupported rate outside it
TBTOP_CASES += tolerance_corner tolerance_counts
TBTOP_TOLERANCE_FULL := tolerance_5994_30ms tolerance_50_30ms tolerance_5994_3ms tolerance_50_3ms \
	tolerance_skew_5994 tolerance_skew_50 tolerance_limits_5994 tolerance_limits_50 tolerance_beyond tolerance_sticky
# Register reads, crosspoint selections, malformed packets and the flash writer at the pins
TBTOP_COVERAGE_GROUPS := coverage
TBTOP_CASES_JOBS ?= 4

.PHONY: tbtop-cases tbtop-cases-full
FULL_TARGETS += tbtop-cases-full

# Allow each group two hours, because links_range alone took 48 minutes on a loaded machine
define tbtop_cases_run
	@echo "tbtop: running $(words $(1)) case groups, $(TBTOP_CASES_JOBS) at a time"
	@start=$$(date +%s); \
	printf '%s\n' $(1) | xargs -P $(TBTOP_CASES_JOBS) -I{} sh -c '\
		group={}; name=$${group%_[0-9]}; seed=$${group##*_}; case $$seed in [0-9]) ;; *) seed=$(TBTOP_SEED);; esac; \
		echo "tbtop: $$group started"; \
		timeout 7200 $< +seed=$$seed +verilator+seed+$$seed +limit_ms=$(2) +returns=$(3) +scenarios=$$name \
			> $(TBTOP_BUILD)/ci/$$group.log 2>&1; \
		echo "tbtop: $$group ended at $$(grep -E "^tb_top: [0-9.]+ ms" $(TBTOP_BUILD)/ci/$$group.log | tail -1 | cut -d" " -f2-3)"'; \
	echo "tbtop: case runs took $$(( $$(date +%s) - start )) s"
	@python3 tb/top/tally.py --logs $(TBTOP_BUILD)/ci --groups $(1) --misses tb/top/known_misses.txt
endef

# Link and genlock limit cases, outside CI: the SCLK aligner's slip, slipped and broken data
# pairs, the genlock pull range and a long pull returned on a moved timeline. The partial
# host words run in cases_protocol.
TBTOP_LINKS_FULL := links_aligner links_pairs links_range links_jump

# Stop a case group at 60 ms, because cases_players runs to about 53 ms
tbtop-cases: $(TBTOP_BUILD)/ci/tb_top
	$(call tbtop_cases_run,$(TBTOP_CASES) $(TBTOP_COVERAGE_GROUPS),60,2)

# Planted faults of the case checks: the model takes every command one boundary late, the
# fenced word is left stale in the parts, and the model keys layer 1 on a colour one code
# off the card's. Each must fail its named check.
TBTOP_CASES_PLANTS := 11:cases_commands:whole.command.sequence.bit-exact.*FAILED \
	12:cases_protocol:fenced.clip:.link.0.bit-exact.*FAILED \
	21:chroma:chroma.keys.on.four.layers:.link.0.bit-exact.*FAILED

# Planted faults of the link and re-phase cases, as fault:group:time limit in ms:check. The
# runs stop at the limit once the check has failed. Fault 51 lets the model's players read
# a first active line again after a same-line re-phase cut it.
TBTOP_LINKS_PLANTS := 41:cases_protocol:40:register.write.with.a.partial.word.not.performed.*FAILED \
	42:links_pairs:90:pair.3.back.after.slipping.late:.locked.*FAILED \
	43:links_pairs:90:pair.0.broken:.link.lost.and.holdover.*FAILED \
	44:links_range:60:locked.*after.the.return.*FAILED \
	45:links_aligner:20:aligner.slipped.CLKDIVF.once.*FAILED \
	51:rephase_points:20:same.line,.first.active.line:.link.1.bit-exact.*FAILED

tbtop-cases-full: $(TBTOP_BUILD)/ci/tb_top
	$(call tbtop_cases_run,$(TBTOP_CASES_FULL),160,4)
	$(call tbtop_cases_run,$(TBTOP_LINKS_FULL),300,2)
	$(call tbtop_cases_run,$(TBTOP_TOLERANCE_FULL),300,2)
	@echo "tbtop: running $(words $(TBTOP_LINKS_PLANTS)) planted faults of the link cases"
	@printf '%s\n' $(TBTOP_LINKS_PLANTS) | xargs -P $(TBTOP_CASES_JOBS) -I{} sh -c '\
		plant={}; fault=$${plant%%:*}; rest=$${plant#*:}; group=$${rest%%:*}; rest=$${rest#*:}; \
		limit=$${rest%%:*}; pattern=$${rest#*:}; \
		timeout 3600 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +limit_ms=$$limit +plant=$$fault \
			+scenarios=$$group > $(TBTOP_BUILD)/ci/plant_case$$fault.log 2>&1; \
		if grep -qE "$$pattern" $(TBTOP_BUILD)/ci/plant_case$$fault.log; then \
			echo "tbtop: planted fault $$fault caught: $$(grep -m1 -oE "$$pattern" $(TBTOP_BUILD)/ci/plant_case$$fault.log)"; \
		else echo "tbtop: FAIL planted fault $$fault in $$group not caught"; exit 255; fi'
	@for plant in $(TBTOP_CASES_PLANTS); do \
		fault=$${plant%%:*}; rest=$${plant#*:}; group=$${rest%%:*}; pattern=$${rest#*:}; \
		echo "tbtop: planted fault $$fault in $$group"; \
		timeout 3600 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +limit_ms=40 +plant=$$fault \
			+scenarios=$$group > $(TBTOP_BUILD)/ci/plant_case$$fault.log 2>&1; \
		grep -qE "$$pattern" $(TBTOP_BUILD)/ci/plant_case$$fault.log \
			|| { echo "tbtop: FAIL planted fault $$fault not caught"; exit 1; }; \
		echo "tbtop: planted fault $$fault caught: $$(grep -m1 -oE "$$pattern" $(TBTOP_BUILD)/ci/plant_case$$fault.log)"; \
	done

# Assertion faults planted in a copy of the RTL, each live only under its own +plant=
# number, so that one build serves all four runs:
#   31  the lane flush comes in the clock after a raster jump
#   32  the decoder's write strobe stays high a second clock when the next packet waits
#   33  the guard window's tail closes on a copy of the scheduler's boundary two clocks late
#   34  the pixel path takes and applies the committed set as soon as a commit is performed
# Each must be caught by its assertion in the limits group.
TBTOP_PLANTED := $(TBTOP_BUILD)/planted
TBTOP_PLANTED_RTL = $(addprefix $(TBTOP_PLANTED)/rtl/,$(notdir $(TBTOP_RTL)))
TBTOP_PLANTED_FAULT := int planted_fault; initial if (!$$value$$plusargs("plant=%d", planted_fault)) planted_fault = 0;
TBTOP_LIMIT_PLANTS := 31:assertion..lane.flush.with 32:assertion..register.writes.1.memory \
	33:assertion..register.bus.command.queue.holds.2 34:assertion..keyer.set.of.layer

.PHONY: tbtop-planted

$(TBTOP_PLANTED)/tb_top: $(TBTOP_PLANTED)/inputs.sha256
	@echo "tbtop: planting the assertion faults in a copy of the RTL"
	@rm -rf $(@D)/rtl $(@D)/obj && mkdir -p $(@D)/rtl && cp $(TBTOP_RTL) $(@D)/rtl/
	@sed -i -e '/^  logic        rephase;$$/a\  $(TBTOP_PLANTED_FAULT)' \
		-e 's/lane_flush <= held_off && line_changed/lane_flush <= planted_fault == 31 ? rephase : held_off \&\& line_changed/' \
		$(@D)/rtl/scheduler.sv
	@sed -i -e '/^    state_t      state;$$/a\    $(TBTOP_PLANTED_FAULT)' \
		-e "s/^            register_write <= 1'b0;$$/            register_write <= planted_fault == 32 \&\& register_write \&\& state == HEADER \&\& rx_valid;/" \
		$(@D)/rtl/packet_decoder.sv
	@sed -i -e '/^    logic last_line, first_line, guard, window, window_tail;$$/a\    $(TBTOP_PLANTED_FAULT) logic [1:0] boundary_late; always_ff @(posedge clk_memory) boundary_late <= {boundary_late[0], field_boundary};' \
		-e 's/first_line ? !field_boundary : last_line;/first_line ? !(planted_fault == 33 ? boundary_late[1] : field_boundary) : last_line;/' \
		$(@D)/rtl/register_bus.sv
	@sed -i -e '/^    logic       send_now;$$/a\    $(TBTOP_PLANTED_FAULT) logic commit_changed; assign commit_changed = planted_fault == 34 \&\& committed_count != settings_boundary.count;' \
		-e 's/^            if (field_latched)$$/            if (field_latched || commit_changed)/' \
		-e 's/^            if (field_latched || reset_ended) begin$$/            if (field_latched || reset_ended || commit_changed) begin/' \
		$(@D)/rtl/pixel_path.sv
	@for planted in scheduler:2 packet_decoder:2 register_bus:2 pixel_path:3; do \
		file=$${planted%%:*}; expected=$${planted##*:}; \
		changed=$$(diff rtl/$$file.sv $(@D)/rtl/$$file.sv | grep -c '^>'); \
		[ "$$changed" = "$$expected" ] || { echo "tbtop: FAIL $$file.sv has $$changed planted lines, $$expected expected"; exit 1; }; \
	done
	@echo "tbtop: building the testbench on the planted RTL"
	@start=$$(date +%s); \
	$(call TBTOP_VERILATOR,$(TBTOP_ACTIVE_LINES),$(TBTOP_FRAMES)) -Mdir $(@D)/obj -o $@ \
		$(TBTOP_PLANTED_RTL) $(TBTOP_MODELS) $(TBTOP_BENCH) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }; \
	echo "tbtop: planted build took $$(( $$(date +%s) - start )) s"

# Run the limits group once for each planted fault, side by side. A planted run ends at
# its first assertion failure, which must be the one named for its fault.
tbtop-planted: $(TBTOP_PLANTED)/tb_top
	@echo "tbtop: running $(words $(TBTOP_LIMIT_PLANTS)) planted assertion faults in the limits group"
	@printf '%s\n' $(TBTOP_LIMIT_PLANTS) | xargs -P $(TBTOP_CASES_JOBS) -I{} sh -c '\
		plant={}; fault=$${plant%%:*}; pattern=$${plant#*:}; log=$(TBTOP_PLANTED)/plant$$fault.log; \
		timeout 3600 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +limit_ms=60 +plant=$$fault \
			+scenarios=limits > $$log 2>&1; \
		if grep -q "^tb_top: planted fault $$fault caught, run ended" $$log && grep -qE "failed check: $$pattern" $$log; then \
			echo "tbtop: planted fault $$fault caught: $$(grep -m1 -oE "assertion failed at .*" $$log)"; \
		else echo "tbtop: FAIL planted fault $$fault not caught by its assertion, see $$log"; exit 255; fi'

# Planted fault in the link counts, in a copy of the RTL: a clear is taken only in a clock
# with an event, so it is lost. The count group must fail its check of the clear.
TBTOP_COUNTS_PLANT := $(TBTOP_BUILD)/plant_counts

$(TBTOP_COUNTS_PLANT)/tb_top: $(TBTOP_BUILD)/ci/inputs.sha256
	@echo "tbtop: building the testbench with a lost link count clear"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(TBTOP_RTL) $(@D)/rtl/
	@sed -i 's/else if (clear) /else if (clear \&\& event_seen) /' $(@D)/rtl/link_rx.sv
	@test "$$(grep -c 'else if (clear && event_seen)' $(@D)/rtl/link_rx.sv)" = 1 \
		|| { echo "tbtop: FAIL the count clear to plant is not in rtl/link_rx.sv"; exit 1; }
	@$(call TBTOP_VERILATOR,$(TBTOP_ACTIVE_LINES),$(TBTOP_FRAMES)) -Mdir $(@D)/obj -o $@ \
		$(@D)/rtl/*.sv $(TBTOP_MODELS) $(TBTOP_BENCH) > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

.PHONY: tbtop-tolerance-plant
tbtop-tolerance-plant: $(TBTOP_COUNTS_PLANT)/tb_top
	@echo "tbtop: planted fault in the link counts, tolerance_counts"
	@timeout 3600 $< +seed=$(TBTOP_SEED) +verilator+seed+$(TBTOP_SEED) +limit_ms=40 +scenarios=tolerance_counts \
		> $(TBTOP_COUNTS_PLANT)/run.log 2>&1; \
	if grep -qE 'a clear write: .*FAILED' $(TBTOP_COUNTS_PLANT)/run.log; then \
		echo "tbtop: planted fault caught: $$(grep -m1 -oE 'a clear write: .*FAILED' $(TBTOP_COUNTS_PLANT)/run.log)"; \
	else echo "tbtop: FAIL the lost count clear was not caught, see $(TBTOP_COUNTS_PLANT)/run.log"; exit 1; fi

tbtop-cases-full: tbtop-tolerance-plant
