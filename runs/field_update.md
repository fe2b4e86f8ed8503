# Field update runs

The flash writer (`rtl/flash_writer.sv`) was run through its register ports in Verilator 5.046 against the flash model in `tb/unit/flash`, with register sequences written by `scripts/update_image.py`. The bitstream figures come from `ecppack` and `ecpmulti` (Project Trellis 1.4-12-ge821bcb) on the routed whole card, seed 1, from the `top` snapshot in the build folder.

## Release 1.2 update over release 1.1 (commits 7928cf1 to 1b4cc85)

Three place-and-route runs went side by side on seed 1: `make release-golden` (commit 4016f43),
`make release-previous-image` (commit 84ebb18, release 1.1) and `make release-seeds RELEASE_SEEDS=1`
on the RTL of commit 7928cf1, which is main after release 1.1 with VERSION 0x00010002. Then
`make release-images release-field-update RELEASE_SEEDS=1` ran with the testbench built by
Verilator at `-j 1` (`FLASH_VERILATOR` given on the command line), three cases at a time. Tools
were Yosys 0.69, nextpnr-ecp5 0.11.1, `ecppack` 1.4-12-ge821bcb and Verilator 5.046, at a load
average of 3 to 5.

### Images

| Image | Commit | Logic cells | Place and route | Plain pack | Result |
|---|---|---|---|---|---|
| Golden, release 1.0 | 4016f43 | 50,835 | 725 s | 1,259,363 bytes | SHA-256 equal to release 1.0's |
| Field card, release 1.1 | 84ebb18 | 50,918 | 606 s | 1,265,236 bytes | size and recorded SHA-256 digits equal to release 1.1's |
| Update, release 1.2 | 7928cf1 | 51,081 | 620 s | | 1,266,438 bytes with boot address 0 |

```
release: the previous release packs to 1265236 bytes, SHA-256 b9920624430f22788a1164fc7c2f57b9397a93cfea1c55f4879244aa14f7709c
release: the rebuild packs to release 1.1's 1265236-byte bitstream
update_image: image at 0x810100 to 0x944f53, 20 blocks of 64 KB, 4943 pages
update_image: image CRC-32 0x52053725, boot record 434c50550100000000018100544e130025370552a471337a
update_image: image at 0x810100 to 0x945405, 20 blocks of 64 KB, 4948 pages
update_image: image CRC-32 0x85042eb4, boot record 434c5055010000000001810006531300b42e048519109e7c
```

The rebuilt release 1.1 is byte for byte release 1.1's bitstream as far as the records show. The
record of the release run keeps the size and 15 of the 64 digits of the SHA-256 (b9920624 at the
start, 4f7709c at the end), and both match. Its update image (boot address 0) ends at 0x944f53 with
CRC-32 0x52053725, which are the figures of the release 1.1 flash image. Its clock figures on seed 1
equal those of release 1.1 (memory clock 138.97 MHz, pixel clock 94.03 MHz).

The release 1.2 card meets every clock on seed 1 with no hold violation. Its memory clock keeps
1.8%, against 11.2% for release 1.1 on the same seed, and the other seeds were not run.

| Clock | Target (MHz) | Release 1.1, seed 1 | Release 1.2, seed 1 |
|---|---|---|---|
| `memory_clk` | 125.00 | 138.97 | 127.28 |
| `decode_clk` | 90.00 | 104.13 | 104.61 |
| `pixel_clk` | 74.25 | 94.03 | 83.71 |
| `left_sclk` | 148.50 | 256.67 | 262.88 |
| `right_sclk` | 148.50 | 203.29 | 175.50 |
| `bridge_clk_global` | 100.00 | 152.28 | 124.49 |

![Release 1.2 card, seed 1, commit 7928cf1](field_update_1_2_seed1.png)

The flash of the field card (`field.bin`, golden image, release 1.1 and its record) passed every
range of the flash map check. The update erases 0x810000 to 0x94ffff, which covers all of release
1.1, so `field_updated.bin` equals `flash.bin`. The flash image check caught its four planted faults
again.

### Field update bench

| Case | Starts from | Tests | Simulated | Wall time |
|---|---|---|---|---|
| complete | golden image only | 8 passed | 4 s | 616 s |
| erase | golden image only | 7 passed | 2 s | 288 s |
| program | golden image only | 7 passed | 2 s | 308 s |
| record | golden image only | 7 passed | 4 s | 607 s |
| reload | golden image only | 4 passed | 3 s | 410 s |
| over_complete | release 1.1 | 9 passed | 6 s | 964 s |
| over_erase | release 1.1 | 8 passed | 3 s | 444 s |
| over_program | release 1.1 | 8 passed | 3 s | 524 s |
| over_record | release 1.1 | 8 passed | 5 s | 764 s |
| over_reload | release 1.1 | 5 passed | 3 s | 506 s |

The whole step took 32 min 42 s. Every over case first ran the boot check of release 1.1 from the
golden image and loaded release 1.1 (signature of `previous.bit`). After every complete update the
whole flash equalled `field_updated.bin` (0 bytes differ), the reload from release 1.1 loaded the
golden image and the boot check then loaded release 1.2. A memory reset in the third block erase and
in the 1,000th page program, a host that stopped before the boot record and one that stopped after
it each left a card that loaded the golden image at the next power cycle, and each retry booted
release 1.2. The corrupted image fell back to the golden image:

```
       bit 4 of the flash byte at 8aaa83 inverted
       sequence boot U stops at line 165744 in step check-image
       configuration: CRC-16 of frame 7731 at 8aa97d is 33fe, stored d59b, reading the jump table
       memory reset 5000 clocks into opcode 02, line 70142
       configuration: CRC-16 of frame 3242 at 84e72b is 2285, stored ffff, reading the jump table
release: every field update case passed
```

### Planted faults

| Planted fault | Result |
|---|---|
| SHA-256 of release 1.1 expected to end in 4f7709d | `release: FAIL the rebuilt previous release does not pack to release 1.1's bitstream` |
| Release 1.1 expected at 1,265,237 bytes | the same message |
| Release 1.1 expected to give VERSION 0x00010002 | `release: FAIL the previous release's sources give VERSION 00010001` |
| Update image expected to give VERSION 0x00010001 | `release: FAIL the sources give VERSION 00010002, the second image must give 00010001` |
| One bit of the field card's boot record inverted (now part of `make release-field-update`) | `FAILED card from the field holds image P and boots it: no valid boot record`, 30 s |

The first four were given on the command line (`PREVIOUS_PLAIN_SHA256`, `PREVIOUS_PLAIN_BYTES`,
`PREVIOUS_VERSION`, `FIELD_UPDATE_VERSION`).

### CI targets

`make flash-test` gave 40 passed, 0 failed in 2 min 31 s with the testbench that now loads a card
from the field, and `make flash-image-test` passed in 8 s. The six faults of
`make flash-test-planted` were each caught at their named test, run two at a time in 5 min 1 s.
The benches that read VERSION expect 0x00010002 and pass with it: `make bridge-test` gave 16 passed,
and the top-level testbench (CI build, seed 1) gave 6 passed in group `play` and 9 passed in group
`coverage`, each showing `VERSION reads 0x00010002`. The rest of `make tbtop-test` and the netlist
smoke test, which also reads VERSION, were not run.

### Not run

The full `make release` was not run, and the release 1.2 card was routed on seed 1 only. Its RTL is
main after release 1.1, without the input link changes of release 1.2, so its image and clock
figures will change. VERSION 0x00010002 is checked in the register bus source of the image, and the
bench checks that the bytes loaded are those of `update.bit`; no simulation reads VERSION from the
routed image. The identity of the rebuilt release 1.1 rests on its size, 15 digits of its SHA-256
and the CRC-32 of its update image, because the full SHA-256 of release 1.1 was not recorded. The
bench runs this release's flash writer whichever image is loaded (the writer source of release 1.1
is the same, that of release 1.0 was not simulated), and no image was loaded into a device.

## Release 1.1 update image in the release bench (commit 4a26912)

`make release-golden`, then `make release-images release-field-update FIELD_UPDATE_JOBS=2
FIELD_UPDATE_CONFIG=<seed 1 of run U1>/top.config` in the main checkout with an empty image folder.
The second image is seed 1 of run U1 of "Release 1.1 update image runs" (the 1.1 RTL of commit
8f5cc3e, VERSION 0x00010001), packed with `--bootaddr 0x000000`. The load average was 8 to 13.

The golden step exported commit 4016f43, synthesized it and routed seed 1 in 1,597 s, and its plain
pack was release 1.0's 1,259,363-byte bitstream. The update bitstream is 1,269,768 bytes (13,294
compressed frames, 81 block RAM writes, 4,961 pages in 20 blocks of 64 KB at 0x810100 to 0x946107,
CRC-32 0x36fce308). The whole 16 MB flash image passed every range of the flash map and the three
read-backs, and the four planted faults were caught again.

| Case | Tests | Wall time |
|---|---|---|
| complete | 8 passed | 949 s |
| erase | 7 passed | 426 s |
| program | 7 passed | 476 s |
| record | 7 passed | 867 s |
| reload | 4 passed | 565 s |

After each complete update the whole flash equalled `flash.bin` (0 bytes differ), the boot check
passed and the reload booted the update. Each interruption (a memory reset in a block erase and in a
page program, the host stopping before the boot record, and after it before the reload) left a card
that booted the golden image at the next power cycle and fallback, and each retry booted the update.
A reload asked for while the flash erased or programmed was refused and taken once it was idle.

## Release images and the real bitstream format (commits 4c2c7e5 to the record)

These runs rebuilt release 1.0 as the golden image, taught the update tool and the configuration model the real ECP5 bitstream, and ran the field update bench on whole images. Tools were Yosys 0.69, nextpnr-ecp5 0.11.1, `ecppack` 1.4-12-ge821bcb and Verilator 5.046, on a machine shared with other jobs at a load average of 22 to 35 on 15 cores.

### Golden image

The sources of commit 4016f43 were exported with `git archive` into the build folder and that tree's own `make release-seeds RELEASE_SEEDS=1` was run. Its synthesized netlist has the same SHA-256 as release 1.0's (`795302436092…`), seed 1 routed in 1,176 s, and its `top.config` is byte for byte release 1.0's seed 1. The plain pack is release 1.0's bitstream:

```
-rw-r--r-- 1 root root 1259363 Dec 23 06:05 plain.bit
plain pack identical to release 1.0
08a4bdea4dbd3d64f74dffa7d690f42f949f70847f307d18e9f507c42e086c88  plain.bit
update_image: IDCODE 0x41113043, control 0 0x40100000, 13294 compressed frames, 81 block RAM writes, next boot address 0x810000
```

![Golden image rebuilt from commit 4016f43, seed 1](field_update_golden_seed1.png)

`make release-golden` now makes this check against the recorded size and SHA-256, and the golden image packed with `--bootaddr 0x810000` is 1,259,364 bytes. With a wrong SHA-256 given on the command line the step stopped with `release: FAIL the rebuilt golden image does not pack to release 1.0's bitstream`, and `make release-update-image` stops in this branch with `release: FAIL the sources give VERSION 00010000, the second image must give 00010001`. The boot address moves the compressed frames behind it by a few bits, so 22,887 bytes differ from the plain pack.

### Bitstream format

The boot address was located by unpacking a small design packed with and without `--bootaddr 0x810000` (`ecpunpack`). The only difference is `word: BOOTADDR 10000001` in tile `MIB_R95C5:EFB1_PICB1`, whose bits the Trellis database gives as bit 1 of frame offsets 46, 48, 50, 54, 56, 58, 60 and 62, counted from the tile's frame 468 and bit 1134. Packs with 0x010000 and 0x800000 each change one byte, 2,320 bytes (16 frames) apart, which puts address bit 16 in frame 514 and bit 23 in frame 530. Control register 0 carries the multiboot flag (0x00100000) with any `--bootaddr`, 0 included.

The tool's parser read every bitstream at hand without a CRC-16 failure: the small design plain and compressed, with and without boot addresses, and release 1.0's seed 1 with its 81 block RAM writes. The uncompressed frame CRC covers the dummy byte after the previous frame's CRC, as `ecppack` writes it. Parsing the whole card takes 1.4 s.

### Flash image check

`make flash-image-test` (CI) places and routes the small design in about 3 s, packs it as a golden and a second image, writes the whole flash and checks it in 10 s. The check passes on the written image and fails on each planted fault:

```
flash: caught: update_image: 0x810000 to 0x8100ff erased page at the boot address FAIL, 240 bytes differ, the first at 0x810001 (0x00 for 0xff)
flash: caught: update_image: 0x000000 to 0x0000ff erased page at address 0 FAIL, 240 bytes differ, the first at 0x000001 (0x00 for 0xff)
flash: caught: update_image: not a bitstream for this card: CRC-16 of frame 6637 at 0x223c8 is 0x4786, stored 0xff00
flash: caught: update_image: the bitstream boots 0x000000 on a reload, expected 0x810000
```

`make release-images` ran the same check on the rebuilt golden image and, as a stand-in second image, release 1.0's routed configuration packed with `--bootaddr 0x000000` (`FIELD_UPDATE_CONFIG` pointed at it and `FIELD_UPDATE_VERSION=00010000`), because the 1.1 design was not routed in this branch. All eleven ranges, the three read-backs and the record fields passed, and the four faults were caught, the corrupted image at frame 7771.

### Flash bench

The configuration model now reads the real format, so the CI bench boots the small design's golden bitstream (280,428 bytes) at every power-on and fallback, and the update test images are short bitstreams of 99 and 741 frames in the same format. The first build of the extended bench did not finish: g++ compiled one generated file of 61.6 MB for 28 minutes before it was stopped. Verilator had inlined the model's byte reader, with its two CRCs, into every call of the loader and every call of the configuration task, and every test task into the test list. The model now loads through one call in one process, the CRC functions are not inlined, and the testbench calls each test from one place in a table-driven plan.

| Flash bench build | Largest generated file | Build |
|---|---|---|
| First extended bench | 61.6 MB | stopped after 28 min |
| One loader call, CRC functions not inlined, one call a test | 2.6 MB | 60 s |

`make flash-test` then gave 40 passed, 0 failed in 834 ms of simulated time. The last run took 6 min 12 s in all, of which 372 s is simulation at 3.3 ms/s, against 1 min 11 s before, because every power-on now reads a real bitstream of 280,428 bytes and the plan has ten more tests. The corrupted image test shows the CRC at work:

```
       bit 4 of the flash byte at 811294 inverted
       sequence boot A stops at line 1197 in step check-image
       configuration: CRC-16 of frame 49 at 8111a7 is e2f7, stored d908, reading the jump table
PASS   corrupted image A falls back to the golden image
```

`make flash-test-planted` caught all six faults, run one copy at a time beside the bench:

```
flash: fault noguard caught (FAILED golden area refused)
flash: fault nobusy caught (FAILED command and address written while busy)
flash: fault recordfirst caught (FAILED memory reset while image B is programmed: a valid boot record remains)
flash: fault nojump caught (FAILED jump table block refused)
flash: fault noidle caught (FAILED reload key refused)
flash: fault nocrc caught (FAILED corrupted image A falls back to the golden image)
```

### Whole images

`make release-field-update` was run with the rebuilt golden image and the stand-in second image (release 1.0 packed with boot address 0, 1,259,363 bytes, 4,920 pages in 20 blocks), two cases at a time (`FIELD_UPDATE_JOBS=2`) to stay within three jobs beside the CI runs. The register sequences have 674,134 lines for the update and 329,622 for the boot check. Every case passed, and after each complete update the whole 16 MB flash equalled `flash.bin`:

| Case | Tests | Simulated | Wall time |
|---|---|---|---|
| complete | 8 passed | 4 s | 1,390 s |
| erase | 7 passed | 2 s | 608 s |
| program | 7 passed | 2 s | 699 s |
| record | 7 passed | 4 s | 1,000 s |
| reload | 4 passed | 2 s | 644 s |

```
       configuration: loaded the image at 810000 (13294 frames, 81 block RAM writes, control 40100000), next boot address 000000
       flash against build/release/images/flash.bin: 0 bytes differ
       bit 4 of the flash byte at 8a9cb1 inverted
       sequence boot U stops at line 164818 in step check-image
       configuration: CRC-16 of frame 7771 at 8a9ba4 is 7789, stored 97ea, reading the jump table
       memory reset 5000 clocks into opcode 02, line 70142
       configuration: CRC-16 of frame 3308 at 84e757 is 1d47, stored ffff, reading the jump table
release: every field update case passed
```

The first run failed the byte compare in its first complete update, with 65,280 bytes differing from 0x7F0000. The testbench writes a guard pattern in the last 64 KB below the boundary to catch writes into the golden area, and `flash.bin` does not hold it. The release cases now leave the pattern out and the CI cases keep it.

### Not run

At these commits the second image of release 1.1 was not built: the chroma-key RTL and VERSION 0x00010001 are not in this branch, so `make release-images` stops at the VERSION check here and the bench ran on the stand-in. The full `make release` was not run. No image was loaded into an ECP5, so the boot address, the multiboot flag, the jump table fallback, the CRC-16 reaction and the PROGRAMN acceptance remain assumptions. The configuration model's limit of 4,096 dummy bytes and its refusal of unknown commands are its own choices. The meaning of configuration bits other than the boot address was not checked, and a bitstream with an IDCODE or frame count other than the LFE5U-85F's is refused by design.

## Boot path and reload pin (commits 3eecf56 to 94ac7d1)

These runs added the reload pin, the jump table guard and the configuration model, and traced the unknown flash chip select of the four-state run. The synthesis, pack and out-of-context runs read the RTL of commit 6496de4, which the later commits change only in comments and alignment. Tools were Verilator 5.046, Icarus 13, Yosys 0.69 and nextpnr-ecp5 0.11.1 with `ecppack` and `ecpmulti` 1.4-12-ge821bcb.

### Unknown flash chip select

`make release-xcheck` on commit ac911bf showed `flash_cs_n` unknown from the first checked sample (4,032 ns) to the end. Probes on the elaborated card showed the writer's `busy` flag and SPI state going unknown in the second memory clock after the reset, because `flash_register_write` was unknown for one clock. That strobe came from the packet decoder, whose state had taken an unknown `crossing_flush`. The flush level is `flush_sync` in `rtl/bridge_fifo.sv`, a chain with neither reset nor initial value. The memory clock ran only two cycles inside the memory reset, so the chain had not filled when the reset ended.

```
probe 2036000 rst=0 state=0000 take=0 rxv=0 rxr=x flush=x regw=0 hdr=000
probe 2044000 rst=0 state=xxxx take=0 rxv=0 rxr=0 flush=1 regw=0 hdr=000
probe 2052000 rst=0 state=0000 take=0 rxv=0 rxr=0 flush=1 regw=x hdr=xxx
probe 2060000 rst=0 busy=x spi=xx start=0 cmdw=0 regw=0 a=xx
```

The chain now powers up set, which the ECP5 gives a flip-flop without a reset through its set value, so the flush is asserted from configuration until three clocks after the seed falls (commit 3eecf56). The writer's `busy` flag holds an unknown forever once it has one, which is why the chip select stayed unknown after the decoder had recovered.

| `make release-xcheck` group | Before (ac911bf) | After (3eecf56) |
|---|---|---|
| `flash_cs_n, wp_n, hold_n` | 8,000 unknown samples, FAIL | 0, pass |
| `program_tx_*`, `clean1_tx_*`, `clean2_tx_*` | 8,000 each, FAIL | 8,000 each, FAIL (not traced here) |
| Every other group | 0 | 0, with `reload_n` added to the LED group behind a pull-up |

`make bridge-lint bridge-test` passed (13 passed), with a `PROCASSINIT` waiver around the initial value.

### Reload pin

`reload_n` is on A31, a free pin of bank 1 at 3.3 V beside the LEDs, found from the Trellis `iodb.json` of the LFE5U-85F against the pin plan. `make check-pins` passes with 250 package pins. Overlays without the pin's `LOCATE` and with the pin moved to AG1 in bank 8 failed with `reload_n: no LOCATE` and `reload_n on AG1 in bank 8, planned for bank [0, 1]`, and `make check-pins-bad` still catches its six faults. `make pack` synthesizes and packs the whole card (4 min 14 s on the loaded machine), and in the packed netlist the pad `reload_pad` (A31, LVCMOS33, `PULLMODE=UP`) takes its tristate control from `reload_pad$IOL`, so the register sits in the I/O cell. `make check-ioregs-card` still passes.

The flash writer alone, out of context on seed 1 (`make build/bridge/ooc/flash_writer.report`), reaches 167.59 MHz against 125 MHz, where it reached 159.46 MHz before. Synthesis gives 661 LUT4, 28 CCU2C, 191 TRELLIS_FF and 32 TRELLIS_DPR16X4, against 551, 18, 176 and 32. The limiting path runs from the byte index through the data index adder, which the change did not touch.

![Flash writer placed out of context, seed 1](field_update_flash_writer_seed1.png)

### Bitstreams and the jump table

A design without block RAM packs to 1,927,725 bytes, so the bitstream size grows with the block RAM contents and the 2,106,211 bytes of the whole card are not a fixed size. `ecpmulti --flashsize 128 --input blink.bit --input blink.bit --address 0x810000 --golden blink.bit --goldenaddr 0x400000` placed each bitstream 256 bytes after its address (preambles at 0x00011D, 0x40011D and 0x81011D) and wrote this jump table at 0xFFFF00:

```
ffffffffffffffffffffffffffffffffffffbdb3ffffffff22000000000000007e00000003400000ffff...
```

`scripts/update_image.py --factory` writes the same table with address 0x000000, which `ecpmulti` refuses, and places the golden image at 0x000100. The update tool now places the second image at 0x810100 behind an erased page in the same way.

### Tests

`make flash-test` and `make flash-test-planted` on a clean export of commit 94ac7d1 with an empty build folder:

```
       sequence boot B stops at line 11 in step check-record
PASS   boot check refuses the interrupted update
RUN    power cycle after the interruption boots the golden image
       configuration: loaded the image at 000000, next boot address 810000
PASS   power cycle after the interruption boots the golden image
RUN    forced reload of the interrupted update falls back to the golden image
       configuration: check failed at 810000 (e7af7df5 against ffffffff), reading the jump table
       configuration: loaded the image at 000000, next boot address 810000
PASS   forced reload of the interrupted update falls back to the golden image
...
30 passed, 0 failed
- Verilator: $finish at 232ms; walltime 30.011 s; speed 13.010 ms/s
```

`make flash-test` took 1 min 11 s, of which 30 s is simulation. After the two interruptions in the erase step the model found no preamble within 1,024 bytes of 0x810000 and fell back in the same way.

The first run of the new tests failed twice. A complete update written while the second image ran reloaded into the golden image, which is what the second image's boot address 0 asks for, so the test now expects that and runs the boot check from the golden image. The jump table test sent a write disable while the flash was still programming its legal page, which the flash model counted as a command to a busy flash, and the test now waits for the flash instead. No RTL change followed either failure.

`make flash-test-planted` catches all five faults, each at its named test, and now stops each copy at its first failed test:

```
flash: fault noguard caught (FAILED golden area refused)
flash: fault nobusy caught (FAILED command and address written while busy)
flash: fault recordfirst caught (FAILED memory reset while image B is programmed: a valid boot record remains)
flash: fault nojump caught (FAILED jump table block refused)
flash: fault noidle caught (FAILED reload key refused)
```

| `make flash-test-planted` | Faults | Time |
|---|---|---|
| Every test in every copy (commit 6496de4) | 5 | 3 min 41 s |
| Stop at the first failed test, refusal tests first (commit 94ac7d1, clean export) | 5 | 2 min 32 s |

The times were taken with a load average near 58 on 15 cores, so they are not comparable with the 1 min 55 s of the first run.

The top-level testbench was built with the new port (`reload_n` left open, 55 s with three compile jobs) and its `play` and `resets_bd` groups were run on seed 1 alone: 6 passed and 8 passed, 0 failed, including the reset of the bridge domain, whose flush now starts set.

### Not run

No image was loaded into an ECP5, so the boot address jump, the jump table fallback, the PROGRAMN acceptance and the load time are untested assumptions, and the vendor's configuration guide was not read. The configuration model checks a CRC-32 of a synthetic image, not the bitstream's own checks. The whole card was synthesized and packed but not placed and routed with the pin, and `make tbtop-test` was not run in full, because it starts nine simulations side by side. `make release-netlist` was not run.

## First tests (commit 8d5aedc)

Run of `make flash-test flash-test-planted` on a clean export of commit 8d5aedc with an empty build folder: 1 min 55 s in all, of which `flash-test` alone takes 39.5 s (18.5 s of simulation, the rest building).

```
PASS   memory reset while image B is programmed
PASS   golden area refused
12 passed, 0 failed
- Verilator: $finish at 199ms; walltime 18.506 s; speed 10.762 ms/s
flash: fault noguard caught (FAILED golden area refused)
flash: fault nobusy caught (FAILED command and address written while busy)
flash: fault recordfirst caught (FAILED memory reset while image B is programmed: a valid boot record remains)
flash: every planted fault was caught
```

The first full run failed one test, `command and address written while busy`, with "status read refused once idle". The testbench had sent its closing status read while the 256-byte read that it had started was still running, so the writer refused it as specified. The testbench now waits for the busy bit to clear first. No RTL change was made.

The first planted run showed that removing the golden guard was caught only by the refused flag and the select count. The golden pattern stayed intact, because the testbench sent no write enable ahead of the attempts and the flash model ignored them. Every attempt now follows a write enable, so a missing guard also damages the golden pattern in the model.

| Planted fault `noguard` | Failed checks | Golden pattern damaged |
|---|---|---|
| Before (no write enable ahead of each attempt) | 7 | no |
| After | 9 | yes, and 10 commands reach the busy flash |

## Bitstream sizes (commit 8d5aedc)

| Bitstream | Bytes | 64 KB blocks | Pages |
|---|---|---|---|
| `ecppack` plain | 2,106,211 | 33 | 8,228 |
| `ecppack --bootaddr 0x810000` | 2,106,211 | 33 | 8,228 |
| `ecppack --compress` | 1,274,819 | 20 | 4,980 |

```
update_image: image at 0x810000 to 0xa12362, 33 blocks of 64 KB, 8228 pages
update_image: image CRC-32 0x0461e951, boot record 434c505501000000000081006323200051e96104b5d9e9bc
update_image: wrote 1127404 lines to plain_sequence.txt
```

The packs with and without `--bootaddr 0x810000` differ in nine bytes, and control register 0 changes from 0x40000000 to 0x40100000. `ecppack --bootaddr 0x810001` stops with "Boot Address must be 64k aligned". `ecpmulti --golden plain.bit --goldenaddr 0x400000` wrote its jump table at 0xFFFF00 (preamble at 0xFFFF10, jump command 0x7E with read opcode 0x03 and address 0x400000), and with `--goldenaddr 0x0` it stopped with "Invalid offset: 0x0". The update tool stopped with an error on an empty image and on an 8,400,000-byte image that would reach the jump table block.

## Not run at commit 8d5aedc

No image was loaded into an ECP5, so the boot rule, the jump table fallback and PROGRAMN are untested. The golden image's boot check and the PROGRAMN line do not exist yet. The writer was not run behind the register bus and the bridge, and the SPI timing through `USRMCLK` and the board was not checked.
