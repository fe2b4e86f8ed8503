# Field update through the flash writer

FLASH_BUILD := $(abspath $(BUILD))/flash
FLASH_TB := tb/unit/flash
FLASH_RTL := rtl/flash_writer.sv
FLASH_MODEL := $(FLASH_TB)/configuration_model.sv
FLASH_TB_FILES := tb/unit/bridge/usrmclk_model.sv $(FLASH_TB)/flash_memory_model.sv $(FLASH_MODEL) \
	$(FLASH_TB)/flash_tb.sv
FLASH_TOOL := scripts/update_image.py
FLASH_VERILATOR := verilator --binary --timing --assert -j 8 -O2 -Wno-fatal -Wno-DECLFILENAME \
	-Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL

.PHONY: flash-test flash-test-planted flash-image-test

# Rewrite a stamp only when the content of its inputs changes
define flash_stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flash: inputs of $(notdir $(@D)) changed"; fi
endef

# Place and route a small design, then pack it as a golden image and as a second image
FLASH_DESIGN := tests/cases/field_update_blink

$(FLASH_BUILD)/cases/blink.config: $(FLASH_DESIGN).sv $(FLASH_DESIGN).lpf
	@mkdir -p $(@D)
	@echo "flash: placing and routing the small design"
	@yosys -q -l $(@D)/blink_synth.log -p "read_verilog -sv $<; synth_ecp5 -top field_update_blink -json $(@D)/blink.json"
	@nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(@D)/blink.json --lpf $(FLASH_DESIGN).lpf \
		--seed 1 --textcfg $@ --log $(@D)/blink_pnr.log --quiet > /dev/null 2>&1 || { tail -20 $(@D)/blink_pnr.log; exit 1; }

$(FLASH_BUILD)/cases/golden.bin: $(FLASH_BUILD)/cases/blink.config
	@ecppack --compress --bootaddr 0x810000 $< $@

$(FLASH_BUILD)/cases/second.bin: $(FLASH_BUILD)/cases/blink.config
	@ecppack --compress --bootaddr 0x000000 $< $@

# Image A ends inside a word and a page, image B spans two 64 KB blocks
$(FLASH_BUILD)/cases/image_a.bin: $(FLASH_TB)/make_test_image.py $(FLASH_TOOL)
	@mkdir -p $(@D)
	@python3 $< $@ --bytes 9001 --seed 1

$(FLASH_BUILD)/cases/image_b.bin: $(FLASH_TB)/make_test_image.py $(FLASH_TOOL)
	@mkdir -p $(@D)
	@python3 $< $@ --bytes 66000 --seed 2

# The golden image points its reload at the second image
$(FLASH_BUILD)/cases/factory.bin: $(FLASH_BUILD)/cases/golden.bin $(FLASH_TOOL)
	@python3 $(FLASH_TOOL) $< --factory -o $@

$(FLASH_BUILD)/cases/sequence_%.txt: $(FLASH_BUILD)/cases/image_%.bin $(FLASH_TOOL)
	@python3 $(FLASH_TOOL) $< --short --reload -o $@

$(FLASH_BUILD)/cases/boot_%.txt: $(FLASH_BUILD)/cases/image_%.bin $(FLASH_TOOL)
	@python3 $(FLASH_TOOL) $< --short --boot -o $@

$(FLASH_BUILD)/unit/inputs.sha256: $(FLASH_RTL) $(FLASH_TB_FILES)
	$(flash_stamp)

$(FLASH_BUILD)/unit/flash_tb: $(FLASH_BUILD)/unit/inputs.sha256
	@echo "flash: building the field update testbench"
	@rm -rf $(@D)/obj
	@$(FLASH_VERILATOR) --top-module flash_tb -Mdir $(@D)/obj -o $@ \
		$(FLASH_RTL) $(FLASH_TB_FILES) > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

FLASH_CASES := $(addprefix $(FLASH_BUILD)/cases/,image_a.bin image_b.bin factory.bin sequence_a.txt sequence_b.txt \
	boot_a.txt boot_b.txt)
FLASH_ARGUMENTS = +image_a=$(FLASH_BUILD)/cases/image_a.bin +image_b=$(FLASH_BUILD)/cases/image_b.bin \
	+factory=$(FLASH_BUILD)/cases/factory.bin +short_images
FLASH_SEQUENCES := sequence_a sequence_b boot_a boot_b

flash-test: $(FLASH_BUILD)/unit/flash_tb $(FLASH_CASES)
	@echo "flash: running the field update tests"
	@$< $(FLASH_ARGUMENTS) $(foreach f,$(FLASH_SEQUENCES),+$(f)=$(FLASH_BUILD)/cases/$(f).txt) \
		| tee $(FLASH_BUILD)/unit/run.log
	@grep -q "^[0-9]* passed, 0 failed$$" $(FLASH_BUILD)/unit/run.log

TEST_TARGETS += flash-test

# Each planted fault edits one line in a copy, and its named test must be the first to fail
FLASH_FAULTS := noguard nobusy recordfirst nojump noidle nocrc

noguard_FLASH_FILE := rtl/flash_writer.sv
noguard_FLASH_EDIT := s/(new_modifies \&\& flash_address < GOLDEN_BOUNDARY)/1'b0/
noguard_FLASH_EXPECT := FAILED golden area refused

nobusy_FLASH_FILE := rtl/flash_writer.sv
nobusy_FLASH_EDIT := s/if (command_write \&\& busy)/if (1'b0)/
nobusy_FLASH_EXPECT := FAILED command and address written while busy

recordfirst_FLASH_FILE := scripts/update_image.py
recordfirst_FLASH_EDIT := s/^    sequence.step(\"erase\")/    sequence.program(RECORD_ADDRESS, record)\n&/
recordfirst_FLASH_EXPECT := FAILED memory reset while image B is programmed: a valid boot record remains

nojump_FLASH_FILE := rtl/flash_writer.sv
nojump_FLASH_EDIT := s/|| (new_modifies \&\& flash_address >= JUMP_TABLE_BLOCK)//
nojump_FLASH_EXPECT := FAILED jump table block refused

noidle_FLASH_FILE := rtl/flash_writer.sv
noidle_FLASH_EDIT := s/ \&\& !reload_request \&\& flash_idle) begin/ \&\& !reload_request) begin/
noidle_FLASH_EXPECT := FAILED reload key refused

nocrc_FLASH_FILE := $(FLASH_MODEL)
nocrc_FLASH_EDIT := s/good  = stored == expected;/good  = 1'b1;/
nocrc_FLASH_EXPECT := FAILED corrupted image A falls back to the golden image

$(FLASH_BUILD)/planted/%/result: $(FLASH_BUILD)/unit/inputs.sha256 $(FLASH_TOOL) $(FLASH_CASES)
	@echo "flash: planting fault $*"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl $(@D)/scripts $(@D)/$(FLASH_TB)
	@cp $(FLASH_RTL) $(@D)/rtl/ && cp $(FLASH_TOOL) $(@D)/scripts/ && cp $(FLASH_MODEL) $(@D)/$(FLASH_TB)/
	@sed -i -e "$($*_FLASH_EDIT)" $(@D)/$($*_FLASH_FILE)
	@if cmp -s $($*_FLASH_FILE) $(@D)/$($*_FLASH_FILE); then echo "flash: fault $* did not apply"; exit 1; fi
	@for image in a b; do \
		python3 $(@D)/$(FLASH_TOOL) $(FLASH_BUILD)/cases/image_$$image.bin --short --reload -o $(@D)/sequence_$$image.txt \
		&& python3 $(@D)/$(FLASH_TOOL) $(FLASH_BUILD)/cases/image_$$image.bin --short --boot -o $(@D)/boot_$$image.txt \
		|| exit 1; done > $(@D)/tool.log
	@$(FLASH_VERILATOR) --top-module flash_tb -Mdir $(@D)/obj -o $(@D)/flash_tb \
		$(@D)/$(FLASH_RTL) $(subst $(FLASH_MODEL),$(@D)/$(FLASH_MODEL),$(FLASH_TB_FILES)) > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }
	@$(@D)/flash_tb $(FLASH_ARGUMENTS) $(foreach f,$(FLASH_SEQUENCES),+$(f)=$(@D)/$(f).txt) \
		+stop_after_failure > $(@D)/run.log 2>&1 || true
	@if grep -qF "$($*_FLASH_EXPECT)" $(@D)/run.log; then \
		echo "flash: fault $* caught ($($*_FLASH_EXPECT))"; echo caught > $@; \
	else \
		echo "flash: fault $* NOT caught"; tail -5 $(@D)/run.log; exit 1; \
	fi

# Run the planted faults side by side, because each one simulates every test
flash-test-planted: $(FLASH_BUILD)/unit/flash_tb $(FLASH_CASES)
	@$(MAKE) --no-print-directory -j 3 $(foreach f,$(FLASH_FAULTS),$(FLASH_BUILD)/planted/$(f)/result)
	@echo "flash: every planted fault was caught"

TEST_TARGETS += flash-test-planted

# Write the whole flash from a golden and a second bitstream and check it against the flash map,
# then check that a second image one page early, a golden image at address 0, a corrupted
# second image and a golden image without the boot address are each refused
define flash_image_check
	@mkdir -p $(3)
	@echo "flash: writing the whole flash image to $(3)/flash.bin"
	@python3 $(FLASH_TOOL) $(2) --flash-image $(1) -o $(3)/flash.bin
	@set -o pipefail; python3 $(FLASH_TOOL) $(2) --check-flash $(3)/flash.bin --golden $(1) | tee $(3)/check.log
	@cp $(3)/flash.bin $(3)/early.bin && dd if=$(2) of=$(3)/early.bin bs=256 seek=$$((0x8100)) conv=notrunc status=none
	@if python3 $(FLASH_TOOL) $(2) --check-flash $(3)/early.bin --golden $(1) > $(3)/early.log 2>&1; then \
		echo "flash: FAIL the check passed a second image one page early"; exit 1; fi
	@grep -q "erased page at the boot address *FAIL" $(3)/early.log \
		|| { echo "flash: FAIL the early second image was not reported at the boot address"; exit 1; }
	@echo "flash: caught: $$(grep -m1 FAIL $(3)/early.log | sed 's/  */ /g')"
	@cp $(3)/flash.bin $(3)/golden_at_0.bin && dd if=$(1) of=$(3)/golden_at_0.bin conv=notrunc status=none
	@if python3 $(FLASH_TOOL) $(2) --check-flash $(3)/golden_at_0.bin --golden $(1) > $(3)/golden_at_0.log 2>&1; then \
		echo "flash: FAIL the check passed a golden image at address 0"; exit 1; fi
	@grep -q "erased page at address 0 *FAIL" $(3)/golden_at_0.log \
		|| { echo "flash: FAIL the golden image at address 0 was not reported"; exit 1; }
	@echo "flash: caught: $$(grep -m1 FAIL $(3)/golden_at_0.log | sed 's/  */ /g')"
	@python3 -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 0x10; \
		open(sys.argv[2], 'wb').write(data)" $(2) $(3)/corrupted.bit
	@if python3 $(FLASH_TOOL) $(3)/corrupted.bit --flash-image $(1) -o $(3)/corrupted.bin > $(3)/corrupted.log 2>&1; then \
		echo "flash: FAIL the tool took a corrupted second image"; exit 1; fi
	@grep -q "not a bitstream for this card" $(3)/corrupted.log \
		|| { echo "flash: FAIL the corrupted second image was not reported"; exit 1; }
	@echo "flash: caught: $$(tail -1 $(3)/corrupted.log)"
	@if python3 $(FLASH_TOOL) $(2) --flash-image $(2) -o $(3)/no_boot.bin > $(3)/no_boot.log 2>&1; then \
		echo "flash: FAIL the tool took a golden image that reloads itself"; exit 1; fi
	@grep -q "expected 0x810000" $(3)/no_boot.log \
		|| { echo "flash: FAIL the golden image without the boot address was not reported"; exit 1; }
	@echo "flash: caught: $$(tail -1 $(3)/no_boot.log)"
	@rm -f $(3)/early.bin $(3)/golden_at_0.bin
	@echo "flash: the flash image matches the flash map and every planted fault was caught"
endef

flash-image-test: $(FLASH_BUILD)/cases/golden.bin $(FLASH_BUILD)/cases/second.bin $(FLASH_TOOL)
	$(call flash_image_check,$(FLASH_BUILD)/cases/golden.bin,$(FLASH_BUILD)/cases/second.bin,$(FLASH_BUILD)/image)

TEST_TARGETS += flash-image-test
