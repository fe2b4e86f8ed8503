# Link word logic, raster and genlock

LINK_BUILD := $(BUILD)/link
LINK_RTL := rtl/link_rx.sv rtl/link_tx.sv rtl/raster.sv rtl/genlock.sv
LINK_TB := tb/unit/link/link_chain.vlt tb/unit/link/link_chain.sv tb/unit/link/link_test.cpp
LINK_VERILATOR_FLAGS := -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
  --x-assign unique --x-initial unique -O3 -CFLAGS "-O2 -std=c++17"

.PHONY: link-test link-test-full link-plants link-plants-full link-lint link-ooc link-inputs link-test-planted link-header-check clock-skew-test FORCE
TEST_TARGETS += link-lint link-header-check link-test
LINT_TARGETS += link-lint
FULL_TARGETS += link-ooc link-test-full

# Rebuild on content, not dates: the stamp only changes when a hash does
$(LINK_BUILD)/inputs.sha: FORCE
	@mkdir -p $(LINK_BUILD)
	@sha256sum $(LINK_RTL) $(LINK_TB) mk/link.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "link: sources changed"; fi

$(LINK_BUILD)/obj/Vlink_chain: $(LINK_BUILD)/inputs.sha
	@echo "link: building the unit testbench"
	verilator --cc --exe --build -j 3 $(LINK_VERILATOR_FLAGS) --top-module link_chain \
	  -Mdir $(LINK_BUILD)/obj $(LINK_RTL) $(LINK_TB)

link-test: $(LINK_BUILD)/obj/Vlink_chain
	@echo "link: running the unit tests"
	@set -o pipefail; $(LINK_BUILD)/obj/Vlink_chain | tee $(LINK_BUILD)/link_test.log || true
	@python3 tb/unit/link/tally.py --misses tb/unit/link/known_misses.txt $(LINK_BUILD)/link_test.log

# Run the long tolerance tests three at a time, one log each. A test without
# its own line "1 passed, 0 failed" counts as failed, a crash included.
LINK_FULL := $(LINK_BUILD)/full

link-test-full: $(LINK_BUILD)/obj/Vlink_chain
	@rm -rf $(LINK_FULL) && mkdir -p $(LINK_FULL)
	@$(LINK_BUILD)/obj/Vlink_chain --list-full > $(LINK_FULL)/tests.txt
	@test -s $(LINK_FULL)/tests.txt || { echo "link-full: FAIL no tests listed"; exit 1; }
	@echo "link-full: running $$(wc -l < $(LINK_FULL)/tests.txt) tests three at a time"
	@xargs -P 3 -I{} sh -c 'start=$$(date +%s); $(LINK_BUILD)/obj/Vlink_chain {} > $(LINK_FULL)/{}.log 2>&1; \
	  echo "link-full: {} finished in $$(( $$(date +%s) - start )) s, $$(tail -n 1 $(LINK_FULL)/{}.log)"' < $(LINK_FULL)/tests.txt
	@python3 tb/unit/link/tally.py --misses tb/unit/link/known_misses.txt $$(sed 's|^\(.*\)$$|$(LINK_FULL)/\1.log|' $(LINK_FULL)/tests.txt)

# Try the receiver's header pattern at every start and offset of pair 3
link-header-check:
	@echo "link: checking that no part of a line imitates the header"
	python3 tb/unit/link/header_search.py

link-lint:
	@echo "link: lint"
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module link_rx rtl/link_rx.sv -Wno-UNUSEDSIGNAL
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module link_tx rtl/link_tx.sv
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -GFIXED_PHASE=0 --top-module link_tx rtl/link_tx.sv
	verilator --lint-only -Wall --top-module raster -Wno-UNUSEDSIGNAL rtl/raster.sv
	verilator --lint-only -Wall --top-module genlock rtl/genlock.sv

# Decide the rate on the frequency class alone in a copy, as before the line
# length was measured, and expect the 60.00-field test to fail. Then drop the
# training bytes from the header search in a second copy and expect active
# words that imitate a header to break the rate decision.
LINK_PLANTED := $(LINK_BUILD)/planted

link-test-planted: $(LINK_BUILD)/inputs.sha
	@echo "link: planting a rate decision that ignores the line length"
	@rm -rf $(LINK_PLANTED) && mkdir -p $(LINK_PLANTED)
	@sed 's/assign rate_supported = .*/assign rate_supported = !class_foreign;/' rtl/link_rx.sv > $(LINK_PLANTED)/link_rx.sv
	@! cmp -s rtl/link_rx.sv $(LINK_PLANTED)/link_rx.sv || { echo "link: FAIL fault not planted"; exit 1; }
	@verilator --cc --exe --build -j 3 $(LINK_VERILATOR_FLAGS) --top-module link_chain -Mdir $(LINK_PLANTED)/obj \
	  $(LINK_PLANTED)/link_rx.sv $(filter-out rtl/link_rx.sv,$(LINK_RTL)) $(LINK_TB) > $(LINK_PLANTED)/build.log 2>&1 \
	  || { tail -20 $(LINK_PLANTED)/build.log; exit 1; }
	@$(LINK_PLANTED)/obj/Vlink_chain unsupported_from_5994 > $(LINK_PLANTED)/run.log 2>&1 || true
	@if grep -q "60.00 fields reported as unsupported .*FAILED" $(LINK_PLANTED)/run.log; then \
		echo "link: planted rate fault caught"; \
	else \
		echo "link: FAIL planted rate fault not caught"; tail -5 $(LINK_PLANTED)/run.log; exit 1; \
	fi
	@echo "link: planting a header search that checks only the EAV and line number word"
	@rm -rf $(LINK_PLANTED)/header && mkdir -p $(LINK_PLANTED)/header
	@sed -e 's/header\[5\] <= header\[4\] & frame_low;/header[5] <= header[4];/' \
	  -e 's/header_match <= header\[5\] & frame_high;/header_match <= header[5];/' rtl/link_rx.sv > $(LINK_PLANTED)/header/link_rx.sv
	@test "$$(diff rtl/link_rx.sv $(LINK_PLANTED)/header/link_rx.sv | grep -c '^>')" = 2 || { echo "link: FAIL header fault not planted"; exit 1; }
	@verilator --cc --exe --build -j 3 $(LINK_VERILATOR_FLAGS) --top-module link_chain -Mdir $(LINK_PLANTED)/header/obj \
	  $(LINK_PLANTED)/header/link_rx.sv $(filter-out rtl/link_rx.sv,$(LINK_RTL)) $(LINK_TB) > $(LINK_PLANTED)/header/build.log 2>&1 \
	  || { tail -20 $(LINK_PLANTED)/header/build.log; exit 1; }
	@$(LINK_PLANTED)/header/obj/Vlink_chain imitated_eav_every_line > $(LINK_PLANTED)/header/run.log 2>&1 || true
	@if grep -q "rate decided within one rate step .*FAILED" $(LINK_PLANTED)/header/run.log; then \
		echo "link: planted header fault caught"; \
	else \
		echo "link: FAIL planted header fault not caught"; tail -5 $(LINK_PLANTED)/header/run.log; exit 1; \
	fi

TEST_TARGETS += link-test-planted

# Plant one fault in a copy of link_rx and expect one check of one test to
# fail: name, variable holding the sed script, test, check, lines changed
define link_plant
	@echo "link: planting $(1)"
	@rm -rf $(LINK_PLANTED)/$(1) && mkdir -p $(LINK_PLANTED)/$(1)
	@sed $($(2)) rtl/link_rx.sv > $(LINK_PLANTED)/$(1)/link_rx.sv
	@test "$$(diff rtl/link_rx.sv $(LINK_PLANTED)/$(1)/link_rx.sv | grep -c '^>')" = $(5) || { echo "link: FAIL $(1) not planted"; exit 1; }
	@verilator --cc --exe --build -j 3 $(LINK_VERILATOR_FLAGS) --top-module link_chain -Mdir $(LINK_PLANTED)/$(1)/obj \
	  $(LINK_PLANTED)/$(1)/link_rx.sv $(filter-out rtl/link_rx.sv,$(LINK_RTL)) $(LINK_TB) > $(LINK_PLANTED)/$(1)/build.log 2>&1 \
	  || { tail -20 $(LINK_PLANTED)/$(1)/build.log; exit 1; }
	@$(LINK_PLANTED)/$(1)/obj/Vlink_chain $(3) > $(LINK_PLANTED)/$(1)/run.log 2>&1 || true
	@if grep -q "$(4) .*FAILED" $(LINK_PLANTED)/$(1)/run.log; then \
		echo "link: planted $(1) caught by $(3)"; \
	else \
		echo "link: FAIL planted $(1) not caught by $(3)"; tail -5 $(LINK_PLANTED)/$(1)/run.log; exit 1; \
	fi
endef

# Let a count wrap past 65,535
LINK_PLANT_WRAP := -e 's/else if (event_seen \&\& count != 16.hFFFF)  count/else if (event_seen) count/'

# Drop the event that comes in the clock of a clear
LINK_PLANT_CLEAR := -e 's/else if (clear)                            count <= {15.d0, event_seen};/else if (clear) count <= 16'"'"'d0;/'

# Form the error from the tap a clock before the bit count follows it
LINK_PLANT_HOP := -e "s/phase_error <= edge_taps - 14'({1'b0, clock_target})/phase_error <= edge_taps - 14'({1'b0, clock_target_next})/"

# Add the averaged error to the parked tap instead of subtracting it
LINK_PLANT_SIGN := -e "s/desired = 10'(target_base\[p\]) - average_limited;/desired = 10'(target_base[p]) + average_limited;/"

# Start the line average a thousand words late, which moves the follow point
# and the data tap steps into the active words
LINK_PLANT_WINDOW := -e "s/average_start <= line_length - 12'd1795;/average_start <= line_length - 12'd795;/"

link-plants: $(LINK_BUILD)/inputs.sha
	$(call link_plant,count_wrap,LINK_PLANT_WRAP,link_counts,parity saturates at 65.535 without a loss,1)
	$(call link_plant,clear_event,LINK_PLANT_CLEAR,link_counts,the event in the clock of a clear counts one,1)
	$(call link_plant,hop_error,LINK_PLANT_HOP,beyond_pull,tracker hops at the end of its range. error moves a tap at most,1)
	$(call link_plant,follower_sign,LINK_PLANT_SIGN,tolerance_quick,every received word exact,1)
	$(call link_plant,move_window,LINK_PLANT_WINDOW,tolerance_quick,taps move in the filler. 3 a line at most,1)
	@echo "link: every planted fault caught"

TEST_TARGETS += link-plants

# Follower faults that only the phase steps of the full tests reach
LINK_PLANT_CAP := -e "s/localparam int FOLLOW_CAP = 3;/localparam int FOLLOW_CAP = 6;/"
LINK_PLANT_JUMP := -e "s/localparam int JUMP_LIMIT = 8;/localparam int JUMP_LIMIT = 80;/"

link-plants-full: $(LINK_BUILD)/inputs.sha
	$(call link_plant,no_cap,LINK_PLANT_CAP,phase_step_5994,the step followed in the filler at 3 taps a line,1)
	$(call link_plant,no_jump,LINK_PLANT_JUMP,phase_step_5994,a loss at the next move window,1)
	@echo "link: every planted follower fault caught"

FULL_TARGETS += link-plants-full

# Run the SCLK aligner with routing on its toggle and skew on its SCLK. It must
# settle on the specified phase while the toggle reaches the samplers 0 to
# 3.37 ns after the SCLK edge, and one ECLK away outside that window, which
# is the bound that the crossing check applies to the routed design.
CLOCK_SKEW_PASS := 0,0 1000,400 3000,0
CLOCK_SKEW_FAIL := 1000,1500 3700,0

clock-skew-test:
	@mkdir -p $(LINK_BUILD)/clock_skew
	@failed=0; for case in $(CLOCK_SKEW_PASS) $(CLOCK_SKEW_FAIL); do \
		toggle=$${case%,*}; skew=$${case#*,}; \
		case " $(CLOCK_SKEW_PASS) " in *" $$case "*) expect=PASS ;; *) expect=FAIL ;; esac; \
		for slip in 0 1; do \
			log=$(LINK_BUILD)/clock_skew/toggle$${toggle}_skew$${skew}_slip$$slip.log; \
			iverilog -g2012 -s tb_sclk_phase_align -P tb_sclk_phase_align.START_SLIP=$$slip \
				-P tb_sclk_phase_align.TOGGLE_DELAY=$$toggle -P tb_sclk_phase_align.SCLK_SKEW=$$skew \
				-o $(LINK_BUILD)/clock_skew/tb tb/unit/clock_reset/tb_sclk_phase_align.sv rtl/clock_reset.sv || exit 2; \
			vvp -n $(LINK_BUILD)/clock_skew/tb > $$log; \
			result=$$(grep -oE 'tb_sclk_phase_align: (PASS|FAIL)$$' $$log | tail -n 1 | cut -d' ' -f2); \
			if [ "$$result" = FAIL ] && ! grep -q "not aligned" $$log && \
				grep -qE ' ([0-9]+) edges checked, \1 errors' $$log; then result="FAIL (settled one ECLK off)"; fi; \
			echo "clock-skew: toggle $$toggle ps, SCLK skew $$skew ps, start $$slip ECLK off: $${result:-no result}, expected $$expect"; \
			case "$$expect:$$result" in "PASS:PASS"|"FAIL:FAIL (settled one ECLK off)") ;; *) failed=1 ;; esac; \
		done; \
	done; \
	if [ $$failed = 0 ]; then echo "clock-skew: every case settled as expected"; else echo "clock-skew: FAIL"; exit 1; fi

TEST_TARGETS += clock-skew-test

# Reset the pixel domain, the right SCLK domain and both left clocks beside a
# program and a clean transmitter, at six right SCLK phases and five power-up
# orders. The clean words must equal the program's and their EAVs stay within
# a pixel clock of it.
CLEAN_RESET_BUILD := $(LINK_BUILD)/clean_reset
CLEAN_RESET_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2

.PHONY: link-clean-reset link-clean-reset-planted
TEST_TARGETS += link-clean-reset link-clean-reset-planted

$(CLEAN_RESET_BUILD)/obj/Vclean_reset: rtl/link_tx.sv tb/unit/link/clean_reset.sv
	@echo "link: building the clean link reset testbench"
	@mkdir -p $(CLEAN_RESET_BUILD)
	verilator $(CLEAN_RESET_FLAGS) -j 4 --top-module clean_reset -Mdir $(CLEAN_RESET_BUILD)/obj \
	  tb/unit/link/clean_reset.sv rtl/link_tx.sv > $(CLEAN_RESET_BUILD)/build.log 2>&1 \
	  || { tail -20 $(CLEAN_RESET_BUILD)/build.log; exit 1; }

link-clean-reset: $(CLEAN_RESET_BUILD)/obj/Vclean_reset
	@python3 tb/unit/link/clean_reset.py $< $(CLEAN_RESET_BUILD)/runs

# Flush the FIFO with the pixel reset as well, and expect the clean links to
# lose the training words of a pixel reset
link-clean-reset-planted:
	@echo "link: planting a clean FIFO that the pixel reset flushes"
	@rm -rf $(CLEAN_RESET_BUILD)/planted && mkdir -p $(CLEAN_RESET_BUILD)/planted
	@sed 's/\.reset_read(reset_sclk),/.reset_read(reset_sclk | reset_pixel),/' rtl/link_tx.sv > $(CLEAN_RESET_BUILD)/planted/link_tx.sv
	@test "$$(diff rtl/link_tx.sv $(CLEAN_RESET_BUILD)/planted/link_tx.sv | grep -c '^>')" = 1 || { echo "link: FAIL fault not planted"; exit 1; }
	@verilator $(CLEAN_RESET_FLAGS) -j 4 --top-module clean_reset -Mdir $(CLEAN_RESET_BUILD)/planted/obj \
	  tb/unit/link/clean_reset.sv $(CLEAN_RESET_BUILD)/planted/link_tx.sv > $(CLEAN_RESET_BUILD)/planted/build.log 2>&1 \
	  || { tail -20 $(CLEAN_RESET_BUILD)/planted/build.log; exit 1; }
	@python3 tb/unit/link/clean_reset.py $(CLEAN_RESET_BUILD)/planted/obj/Vclean_reset $(CLEAN_RESET_BUILD)/planted/runs \
	  > $(CLEAN_RESET_BUILD)/planted/run.log 2>&1 || true
	@if grep -q "clean training words .* against the program's" $(CLEAN_RESET_BUILD)/planted/run.log \
	  && grep -q "^clean-reset: 0 passed" $(CLEAN_RESET_BUILD)/planted/run.log; then \
		echo "link: planted FIFO flush caught in every case"; \
	else \
		echo "link: FAIL planted FIFO flush not caught in every case"; tail -5 $(CLEAN_RESET_BUILD)/planted/run.log; exit 1; \
	fi

FORCE:

# Out-of-context place and route: word logic at 200 MHz, raster and genlock at 100 MHz
LINK_OOC := $(LINK_BUILD)/ooc
LINK_OOC_UNITS := link_rx:200 link_tx:200 raster:100 genlock:100
LINK_OOC_SEED ?= 1

link-ooc: $(LINK_BUILD)/inputs.sha
	@mkdir -p $(LINK_OOC)
	@rm -f $(LINK_OOC)/summary.txt
	@for unit in $(LINK_OOC_UNITS); do \
	  name=$${unit%%:*}; freq=$${unit##*:}; \
	  echo "link-ooc: synthesizing $$name"; \
	  yosys -q -l $(LINK_OOC)/$$name.yosys.log -p "read_slang rtl/$$name.sv --top $$name; synth_ecp5 -top $$name -noiopad -json $(LINK_OOC)/$$name.json; tee -q -o $(LINK_OOC)/$$name.stat.txt stat" || exit 1; \
	  echo "link-ooc: placing and routing $$name at $$freq MHz, seed $(LINK_OOC_SEED)"; \
	  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(LINK_OOC)/$$name.json --out-of-context \
	    --freq $$freq --placer static --seed $(LINK_OOC_SEED) > $(LINK_OOC)/$$name.pnr.log 2>&1; \
	  grep -q "Routing complete" $(LINK_OOC)/$$name.pnr.log || { echo "link-ooc: $$name did not route"; exit 1; }; \
	  sed -n '/Routing complete/,$$p' $(LINK_OOC)/$$name.pnr.log | grep "Max frequency for clock" | sed "s/^/$$name: /" >> $(LINK_OOC)/summary.txt; \
	  grep -E "TRELLIS_COMB:|TRELLIS_FF:" $(LINK_OOC)/$$name.pnr.log | tail -n 2 | sed "s/^/$$name: /" >> $(LINK_OOC)/summary.txt; \
	done
	@cat $(LINK_OOC)/summary.txt
	@if grep -q FAIL $(LINK_OOC)/summary.txt; then echo "link-ooc: a unit misses its target"; exit 1; fi
	@echo "link-ooc: every unit meets its target"
