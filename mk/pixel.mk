# Keyer layers, video filters, crosspoint and pixel path

PIXEL_BUILD := $(abspath $(BUILD))/pixel
PIXEL_TB := tb/unit/pixel
PIXEL_RTL := rtl/video_filters.sv rtl/chroma_distance.sv rtl/keyer_mix.sv rtl/keyer_layer.sv rtl/crosspoint.sv rtl/underrun_counter.sv rtl/underrun_totals.sv \
	rtl/pixel_path.sv
PIXEL_COMMON := $(PIXEL_TB)/harness.hpp $(PIXEL_TB)/reference.hpp model/pixel.hpp model/pixel.cpp
PIXEL_VERILATOR := verilator --cc --exe --build -j 8 -O2 -Wall -Wno-DECLFILENAME -Wno-MULTITOP \
	-CFLAGS "-O2 -std=c++20 -I$(abspath $(PIXEL_TB)) -I$(abspath model) -I$(abspath tests/cases)"
PIXEL_TESTS := filters keyer distance crosspoint pixel_path

.PHONY: pixel-test pixel-test-corrupt pixel-full pixel-coverage pixel-lint pixel-ooc pixel-ooc-seeds

# Rewrite a stamp only when the content of its inputs changes
define pixel_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "pixel: inputs of $(notdir $(@D)) changed"; fi
endef

$(PIXEL_BUILD)/filters/inputs.sha256: rtl/video_filters.sv $(PIXEL_TB)/filters_harness.sv $(PIXEL_TB)/test_filters.cpp $(PIXEL_COMMON)
	$(pixel_stamp)
$(PIXEL_BUILD)/keyer/inputs.sha256: rtl/video_filters.sv rtl/chroma_distance.sv rtl/keyer_mix.sv rtl/keyer_layer.sv $(PIXEL_TB)/test_keyer.cpp \
	tests/cases/clipgen.cpp tests/cases/clipgen.hpp $(PIXEL_COMMON)
	$(pixel_stamp)
$(PIXEL_BUILD)/distance/inputs.sha256: rtl/chroma_distance.sv $(PIXEL_TB)/test_distance.cpp $(PIXEL_COMMON)
	$(pixel_stamp)
$(PIXEL_BUILD)/crosspoint/inputs.sha256: rtl/crosspoint.sv $(PIXEL_TB)/test_crosspoint.cpp $(PIXEL_COMMON)
	$(pixel_stamp)
$(PIXEL_BUILD)/pixel_path/inputs.sha256: $(PIXEL_RTL) $(PIXEL_TB)/test_pixel_path.cpp $(PIXEL_COMMON)
	$(pixel_stamp)

# Build one Verilator test from the sources named in its stamp
define pixel_verilate
	@echo "pixel: building $(notdir $(@D))"
	@rm -rf $(@D)/obj
	@$(PIXEL_VERILATOR) --top-module $(1) $(2) -Mdir $(@D)/obj -o $(abspath $@) \
		$(filter %.sv %.cpp,$(shell cut -d' ' -f3 $<)) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }
endef

$(PIXEL_BUILD)/filters/test_filters: $(PIXEL_BUILD)/filters/inputs.sha256
	$(call pixel_verilate,filters_harness)
$(PIXEL_BUILD)/keyer/test_keyer: $(PIXEL_BUILD)/keyer/inputs.sha256
	$(call pixel_verilate,keyer_layer)
$(PIXEL_BUILD)/distance/test_distance: $(PIXEL_BUILD)/distance/inputs.sha256
	$(call pixel_verilate,chroma_distance)
$(PIXEL_BUILD)/crosspoint/test_crosspoint: $(PIXEL_BUILD)/crosspoint/inputs.sha256
	$(call pixel_verilate,crosspoint)
# Short fields of four rows in CI, full fields of 540 rows outside it
$(PIXEL_BUILD)/pixel_path/test_pixel_path: $(PIXEL_BUILD)/pixel_path/inputs.sha256
	$(call pixel_verilate,pixel_path,-GACTIVE_LINES=4 -CFLAGS -DACTIVE_LINES=4)
$(PIXEL_BUILD)/pixel_path_full/inputs.sha256: $(PIXEL_RTL) $(PIXEL_TB)/test_pixel_path.cpp $(PIXEL_COMMON)
	$(pixel_stamp)
$(PIXEL_BUILD)/pixel_path_full/test_pixel_path: $(PIXEL_BUILD)/pixel_path_full/inputs.sha256
	$(call pixel_verilate,pixel_path,-GACTIVE_LINES=540 -CFLAGS -DACTIVE_LINES=540)

# Four-state run in Icarus, wrapped so that its exit code follows its summary line
$(PIXEL_BUILD)/xcheck/inputs.sha256: $(PIXEL_RTL) $(PIXEL_TB)/pixel_path_xcheck.sv
	$(pixel_stamp)

$(PIXEL_BUILD)/xcheck/test_xcheck: $(PIXEL_BUILD)/xcheck/inputs.sha256
	@echo "pixel: building xcheck"
	@iverilog -g2012 -o $(@D)/xcheck.vvp $(PIXEL_RTL) $(PIXEL_TB)/pixel_path_xcheck.sv 2>&1 \
		| { grep -v "sorry: constant selects in always_\* processes" || true; }
	@printf '#!/bin/sh\nplus=""\n[ "$$1" = "--corrupt" ] && plus="+corrupt"\nvvp -n %s $$plus > %s.out 2>&1\ncat %s.out\ntail -1 %s.out | grep -q ", 0 failed$$"\n' \
		$(@D)/xcheck.vvp $@ $@ $@ > $@
	@chmod +x $@

PIXEL_BINARIES := $(foreach t,$(PIXEL_TESTS),$(PIXEL_BUILD)/$(t)/test_$(t)) $(PIXEL_BUILD)/xcheck/test_xcheck

pixel-test: $(PIXEL_BINARIES)
	@echo "pixel: running unit tests"
	@python3 $(PIXEL_TB)/run_tests.py $(PIXEL_BINARIES)

# Every test must fail when its expected values are spoiled
pixel-test-corrupt: $(PIXEL_BINARIES)
	@echo "pixel: running unit tests against corrupted expected values"
	@python3 $(PIXEL_TB)/run_tests.py --corrupt $(PIXEL_BINARIES)

# Full fields of 540 rows at both line lengths, outside CI
pixel-full: $(PIXEL_BUILD)/pixel_path_full/test_pixel_path
	@echo "pixel: full fields at 59.94 (2,200 clocks a line)"
	@python3 $(PIXEL_TB)/run_tests.py --args "--line-length 2200" $<
	@echo "pixel: full fields at 50 (2,640 clocks a line)"
	@python3 $(PIXEL_TB)/run_tests.py --args "--line-length 2640" $<

# Line coverage of the pixel RTL over the Verilator unit tests, outside CI
PIXEL_TOPS := filters:filters_harness keyer:keyer_layer distance:chroma_distance crosspoint:crosspoint pixel_path:pixel_path

pixel-coverage: $(foreach t,$(PIXEL_TESTS),$(PIXEL_BUILD)/$(t)/inputs.sha256)
	@rm -rf $(PIXEL_BUILD)/coverage && mkdir -p $(PIXEL_BUILD)/coverage
	@for pair in $(PIXEL_TOPS); do \
		test=$${pair%%:*}; top=$${pair##*:}; \
		echo "pixel: building $$test with line coverage"; \
		extra=""; [ $$test = pixel_path ] && extra="-GACTIVE_LINES=4 -CFLAGS -DACTIVE_LINES=4"; \
		$(PIXEL_VERILATOR) --coverage-line --top-module $$top $$extra -Mdir $(PIXEL_BUILD)/coverage/$$test \
			-o $(PIXEL_BUILD)/coverage/test_$$test \
			$$(cut -d' ' -f3 $(PIXEL_BUILD)/$$test/inputs.sha256 | grep -E '\.(sv|cpp)$$') \
			> $(PIXEL_BUILD)/coverage/$$test.log 2>&1 || { tail -20 $(PIXEL_BUILD)/coverage/$$test.log; exit 1; }; \
		PIXEL_COVERAGE=$(PIXEL_BUILD)/coverage/$$test.dat $(PIXEL_BUILD)/coverage/test_$$test | tail -1; \
	done
	@verilator_coverage --annotate-min 1 --annotate $(PIXEL_BUILD)/coverage/annotated $(PIXEL_BUILD)/coverage/*.dat \
		| tee $(PIXEL_BUILD)/coverage/summary.txt
	@python3 -c 'import re,sys; m=re.search(r"Total coverage \((\d+)/(\d+)\)", open(sys.argv[1]).read()); \
		sys.exit("pixel: no coverage total" if not m else 0 if int(m[1]) >= 0.9 * int(m[2]) else "pixel: line coverage below 90%")' \
		$(PIXEL_BUILD)/coverage/summary.txt
	@echo "pixel: line coverage at or above 90%"

pixel-lint:
	@echo "pixel: linting $(PIXEL_RTL)"
	@verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module pixel_path $(PIXEL_RTL)
	@echo "pixel: lint clean"

# The one-chain mix rounding must equal the rounding of release 1.0 on every
# input, and each planted wrong rounding must break the proof
PIXEL_PROOF = yosys -q -l $(2) -p "read_slang $(1) $(PIXEL_TB)/mix_rounding_proof.sv --top mix_rounding_proof; \
	prep -top mix_rounding_proof; flatten; sat -prove same 1 -verify -show-inputs" > /dev/null 2>&1
PIXEL_PROOF_PLANTS := video key
PIXEL_PROOF_video := /21:10/s/weighted\[9\]}/weighted[8]}/
PIXEL_PROOF_key := /19:10/s/weighted\[9\]}/weighted[8]}/

.PHONY: pixel-proof pixel-proof-planted

pixel-proof:
	@mkdir -p $(PIXEL_BUILD)/proof
	@echo "pixel: proving the mix rounding of rtl/keyer_mix.sv equal to release 1.0"
	@$(call PIXEL_PROOF,rtl/keyer_mix.sv,$(PIXEL_BUILD)/proof/proof.log) \
		|| { echo "pixel: FAIL, mix rounding proof failed or did not run"; tail -20 $(PIXEL_BUILD)/proof/proof.log; exit 1; }
	@grep -q "SAT proof finished - no model found: SUCCESS" $(PIXEL_BUILD)/proof/proof.log \
		|| { echo "pixel: FAIL, no proof result in the log"; exit 1; }
	@echo "pixel: mix rounding proved equal for Y, Cb, Cr and the key"

# Move the rounding bit of one output in a copy and expect a counterexample
define pixel_proof_plant
	@sed -e '$(PIXEL_PROOF_$(1))' rtl/keyer_mix.sv > $(PIXEL_BUILD)/proof/keyer_mix_$(1).sv
	@! cmp -s rtl/keyer_mix.sv $(PIXEL_BUILD)/proof/keyer_mix_$(1).sv \
		|| { echo "pixel: FAIL, planted $(1) rounding did not apply"; exit 1; }
	@! $(call PIXEL_PROOF,$(PIXEL_BUILD)/proof/keyer_mix_$(1).sv,$(PIXEL_BUILD)/proof/planted_$(1).log) \
		|| { echo "pixel: FAIL, the proof passed with the $(1) rounding bit moved"; exit 1; }
	@grep -q "SAT proof finished - model found: FAIL" $(PIXEL_BUILD)/proof/planted_$(1).log \
		|| { echo "pixel: FAIL, the planted $(1) proof stopped without a counterexample"; exit 1; }
	@echo "pixel: planted $(1) rounding caught by a counterexample"

endef

pixel-proof-planted:
	@mkdir -p $(PIXEL_BUILD)/proof
	$(foreach plant,$(PIXEL_PROOF_PLANTS),$(call pixel_proof_plant,$(plant)))

# Planted chroma-key faults, each in a copy of one RTL file, which its bench must catch:
# magnitudes in two's complement, each pixel of a pair gated alone, a distance wrapped to
# ten bits before the clip
PIXEL_CHROMA_PLANTS := twos pixelgate wrap
PIXEL_CHROMA_twos_FILE := rtl/chroma_distance.sv
PIXEL_CHROMA_twos_EDIT := s/? ~difference\[9:0\]/? -difference[9:0]/
PIXEL_CHROMA_twos_BENCH := distance:chroma_distance
PIXEL_CHROMA_pixelgate_FILE := rtl/chroma_distance.sv
PIXEL_CHROMA_pixelgate_EDIT := s/if (odd_1) pair_taken <= valid_1 \&\& valid_2;/pair_taken <= valid_2;/
PIXEL_CHROMA_pixelgate_BENCH := distance:chroma_distance
PIXEL_CHROMA_wrap_FILE := rtl/keyer_layer.sv
PIXEL_CHROMA_wrap_EDIT := s/key_source ? distance :/key_source ? (distance \& 11'h3FF) :/
PIXEL_CHROMA_wrap_BENCH := keyer:keyer_layer
PIXEL_PLANTED := $(PIXEL_BUILD)/planted

# Build a bench from the sources in its stamp with one file swapped for its planted copy.
# The target file is never written, so every plant runs each time.
$(PIXEL_PLANTED)/%/caught: $(PIXEL_BUILD)/distance/inputs.sha256 $(PIXEL_BUILD)/keyer/inputs.sha256
	@mkdir -p $(@D)
	@sed -e "$(PIXEL_CHROMA_$*_EDIT)" $(PIXEL_CHROMA_$*_FILE) > $(@D)/$(notdir $(PIXEL_CHROMA_$*_FILE))
	@! cmp -s $(PIXEL_CHROMA_$*_FILE) $(@D)/$(notdir $(PIXEL_CHROMA_$*_FILE)) \
		|| { echo "pixel: FAIL, planted $* did not apply"; exit 1; }
	@$(PIXEL_VERILATOR) --top-module $(lastword $(subst :, ,$(PIXEL_CHROMA_$*_BENCH))) -Mdir $(@D)/obj -o $(@D)/test \
		$$(cut -d' ' -f3 $(PIXEL_BUILD)/$(firstword $(subst :, ,$(PIXEL_CHROMA_$*_BENCH)))/inputs.sha256 \
			| grep -E '\.(sv|cpp)$$' | sed 's|^$(PIXEL_CHROMA_$*_FILE)$$|$(@D)/$(notdir $(PIXEL_CHROMA_$*_FILE))|') \
		> $(@D)/build.log 2>&1 || { echo "pixel: FAIL, planted $* does not build"; tail -5 $(@D)/build.log; exit 1; }
	@$(@D)/test > $(@D)/run.log 2>&1; grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(@D)/run.log \
		|| { echo "pixel: FAIL, planted $* passed its bench or gave no tally"; exit 1; }
	@echo "pixel: planted $* caught: $$(tail -1 $(@D)/run.log), first $$(grep -m1 '^FAIL' $(@D)/run.log)"

.PHONY: pixel-chroma-planted
pixel-chroma-planted: $(foreach plant,$(PIXEL_CHROMA_PLANTS),$(PIXEL_PLANTED)/$(plant)/caught)

TEST_TARGETS += pixel-lint pixel-test pixel-test-corrupt pixel-proof pixel-proof-planted pixel-chroma-planted
LINT_TARGETS += pixel-lint

# Out-of-context place and route, pixel clock at 100 MHz and memory clock at 125 MHz
PIXEL_OOC_UNITS := keyer_layer chroma_distance chroma_interpolator chroma_decimator crosspoint pixel_path
PIXEL_OOC_RTL := $(PIXEL_RTL)
PIXEL_SEED ?= 1
PIXEL_OOC := $(PIXEL_BUILD)/ooc

$(PIXEL_OOC)/inputs.sha256: $(PIXEL_OOC_RTL)
	$(pixel_stamp)

.SECONDARY: $(foreach u,$(PIXEL_OOC_UNITS),$(PIXEL_OOC)/$(u).netlist.json)

$(PIXEL_OOC)/%.netlist.json: $(PIXEL_OOC)/inputs.sha256
	@echo "pixel: synthesizing $*"
	@yosys -q -l $(@D)/$*.yosys.log -p "read_slang $(abspath $(PIXEL_OOC_RTL)) --top $*; synth_ecp5 -top $* -json $@; tee -o $(@D)/$*.stat.txt stat" > /dev/null

$(PIXEL_OOC)/clocks.py:
	@mkdir -p $(@D)
	@printf 'for name in ("clk", "clk_pixel"):\n    if name in ctx.nets:\n        ctx.addClock(name, 100)\nif "clk_memory" in ctx.nets:\n    ctx.addClock("clk_memory", 125)\n' > $@

$(PIXEL_OOC)/seed$(PIXEL_SEED)/%.report.json: $(PIXEL_OOC)/%.netlist.json $(PIXEL_OOC)/clocks.py
	@mkdir -p $(@D)
	@echo "pixel: placing and routing $* out of context, seed $(PIXEL_SEED)"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json $< \
		--pre-pack $(PIXEL_OOC)/clocks.py --seed $(PIXEL_SEED) --report $@.new \
		--log $(@D)/$*.nextpnr.log --quiet
	@mv $@.new $@

pixel-ooc: $(foreach u,$(PIXEL_OOC_UNITS),$(PIXEL_OOC)/seed$(PIXEL_SEED)/$(u).report.json)
	@python3 $(PIXEL_TB)/ooc_summary.py $^

# The whole pixel path on three more seeds
pixel-ooc-seeds:
	@for seed in 2 3 4; do $(MAKE) --no-print-directory $(PIXEL_OOC)/seed$$seed/pixel_path.report.json PIXEL_SEED=$$seed || exit 1; done
	@python3 $(PIXEL_TB)/ooc_summary.py $(foreach s,1 2 3 4,$(PIXEL_OOC)/seed$(s)/pixel_path.report.json)

FULL_TARGETS += pixel-ooc pixel-ooc-seeds pixel-full pixel-coverage
