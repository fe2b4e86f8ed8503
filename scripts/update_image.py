#!/usr/bin/env python3
# Field update images and register sequences

import argparse
import struct
import sys
import zlib

FLASH_COMMAND = 0x100
FLASH_ADDRESS = 0x101
FLASH_BOUNDARY = 0x102
FLASH_RELOAD = 0x103
FLASH_PAGE = 0x140

RELOAD_KEY = 0x424F4F54
FLASH_IDLE = 0x4

GOLDEN_BOUNDARY = 0x800000
RECORD_ADDRESS = 0x800000
GOLDEN_ADDRESS = 0x000100
BOOT_ADDRESS = 0x810000
IMAGE_ADDRESS = 0x810100
JUMP_TABLE_BLOCK = 0xFF0000
JUMP_TABLE_ADDRESS = 0xFFFF00
FLASH_BYTES = 0x1000000
PAGE_BYTES = 256
BLOCK_BYTES = 0x10000

RECORD_MAGIC = b"CLPU"
RECORD_FORMAT = 1

# LFE5U-85F bitstream, as ecppack writes it
DEVICE_IDCODE = 0x41113043
DEVICE_FRAMES = 13294
FRAME_BITS = 1136
PREAMBLE = b"\xff\xff\xbd\xb3"
PREAMBLE_WINDOW = 1024
MULTIBOOT_FLAG = 1 << 20
BOOT_ADDRESS_FRAMES = (514, 516, 518, 522, 524, 526, 528, 530)
BOOT_ADDRESS_BIT = 1135
CRC16_POLYNOMIAL = 0x8005


class BitstreamError(Exception):
    pass


def crc16_table():
    table = []
    for value in range(256):
        crc = value << 8
        for _ in range(8):
            crc = ((crc << 1) ^ CRC16_POLYNOMIAL) if crc & 0x8000 else crc << 1
        table.append(crc & 0xFFFF)
    return table


CRC16_TABLE = crc16_table()


def crc16(crc, data):
    for value in data:
        crc = ((crc << 8) & 0xFFFF) ^ CRC16_TABLE[(crc >> 8) ^ value]
    return crc


# Decode one compressed frame, which starts on a byte boundary, and give its stored length
def decompress_frame(data, offset, frame_bytes, dictionary):
    window = data[offset:offset + 2 * frame_bytes]
    bits = bin(int.from_bytes(window, "big") | (1 << 8 * len(window)))[3:]
    frame = bytearray()
    position = 0
    try:
        while len(frame) < frame_bytes:
            if bits[position] == "0":
                frame.append(0)
                position += 1
            elif bits[position + 1] == "1":
                frame.append(int(bits[position + 2:position + 10], 2))
                position += 10
            else:
                index = int(bits[position + 3:position + 6], 2)
                frame.append(dictionary[index] if bits[position + 2] == "1" else 1 << index)
                position += 6
    except (IndexError, ValueError):
        raise BitstreamError(f"compressed frame at {offset:#x} runs past the data")
    return bytes(frame), (position + 7) // 8


# Walk the commands of a bitstream as the device does, checking every CRC-16
class Bitstream:
    def __init__(self, data, start=0, window=None, full_device=True):
        self.data = data
        self.idcode = None
        self.control = None
        self.frames = 0
        self.compressed = False
        self.ebr_writes = 0
        self.jump = None
        self.done = False
        boot_bits = 0

        limit = len(data) if window is None else min(len(data), start + window + len(PREAMBLE))
        found = data.find(PREAMBLE, start, limit)
        if found < 0:
            raise BitstreamError(f"no preamble within {limit - start} bytes of {start:#08x}")
        self.preamble = found
        position = found + len(PREAMBLE)
        crc = 0
        dictionary = None

        def take(count):
            nonlocal position, crc
            if position + count > len(data):
                raise BitstreamError(f"bitstream ends inside a command at {position:#x}")
            chunk = data[position:position + count]
            crc = crc16(crc, chunk)
            position += count
            return chunk

        def check_crc(what):
            nonlocal position, crc
            stored = int.from_bytes(data[position:position + 2], "big")
            if crc != stored:
                raise BitstreamError(f"CRC-16 of {what} at {position:#x} is {crc:#06x}, stored {stored:#06x}")
            position += 2
            crc = 0

        while not self.done and self.jump is None:
            if position >= len(data):
                raise BitstreamError("bitstream ends without program DONE")
            opcode = data[position]
            if opcode == 0xFF:
                position += 1
                continue
            command_at = position
            info = take(4)[1:]
            if opcode == 0x3B:
                crc = 0
            elif opcode == 0xE2:
                self.idcode = int.from_bytes(take(4), "big")
                if self.idcode != DEVICE_IDCODE:
                    raise BitstreamError(f"IDCODE {self.idcode:#010x}, the LFE5U-85F is {DEVICE_IDCODE:#010x}")
            elif opcode == 0x22:
                self.control = int.from_bytes(take(4), "big")
            elif opcode in (0x46, 0xCE):
                pass
            elif opcode == 0x02:
                dictionary = list(reversed(take(8)))
                if info[0] & 0x80:
                    check_crc("the compression dictionary")
            elif opcode in (0x82, 0xB8):
                if self.idcode is None:
                    raise BitstreamError("configuration frames before VERIFY_ID")
                self.compressed = opcode == 0xB8
                if self.compressed and dictionary is None:
                    raise BitstreamError("compressed frames before the compression dictionary")
                if info[0] & 0xC0 != 0x80:
                    raise BitstreamError(f"frame settings {info[0]:#04x} without a CRC after every frame")
                dummy = info[0] & 0x0F
                self.frames = (info[1] << 8) | info[2]
                if self.frames > DEVICE_FRAMES or (full_device and self.frames != DEVICE_FRAMES):
                    raise BitstreamError(f"{self.frames} frames, the LFE5U-85F has {DEVICE_FRAMES}")
                frame_bytes = FRAME_BITS // 8
                if self.compressed:
                    frame_bytes = -(-frame_bytes // 8) * 8
                boot_byte = frame_bytes - 1 - BOOT_ADDRESS_BIT // 8
                for index in range(self.frames):
                    if self.compressed:
                        frame, stored = decompress_frame(data, position, frame_bytes, dictionary)
                        take(stored)
                    else:
                        frame = take(frame_bytes)
                    check_crc(f"frame {index}")
                    take(dummy)
                    number = DEVICE_FRAMES - 1 - index
                    if number in BOOT_ADDRESS_FRAMES and frame[boot_byte] >> (BOOT_ADDRESS_BIT % 8) & 1:
                        boot_bits |= 1 << BOOT_ADDRESS_FRAMES.index(number)
            elif opcode == 0xC2:
                take(4)
                if info[0] & 0x80:
                    check_crc("the USERCODE")
            elif opcode == 0xF6:
                take(4)
            elif opcode == 0xB2:
                take(9 * ((info[1] << 8) | info[2]))
                check_crc("a block RAM write")
                self.ebr_writes += 1
            elif opcode == 0x7E:
                self.jump = int.from_bytes(take(4)[1:], "big")
            elif opcode == 0x5E:
                self.done = True
            else:
                raise BitstreamError(f"unsupported command {opcode:#04x} at {command_at:#x}")
        self.end = position
        self.multiboot = self.control is not None and bool(self.control & MULTIBOOT_FLAG)
        self.boot_address = (boot_bits << 16) if self.multiboot else 0

    def summary(self):
        if self.jump is not None:
            return f"jump table to {self.jump:#08x}"
        kind = "compressed" if self.compressed else "uncompressed"
        return (f"IDCODE {self.idcode:#010x}, control 0 {self.control:#010x}, {self.frames} {kind} frames, "
                f"{self.ebr_writes} block RAM writes, next boot address {self.boot_address:#08x}")


def read_bitstream(image, boot_address, full_device=True):
    try:
        bitstream = Bitstream(image, full_device=full_device)
    except BitstreamError as error:
        sys.exit(f"update_image: not a bitstream for this card: {error}")
    if bitstream.jump is not None:
        sys.exit("update_image: the file is a jump table, not a bitstream")
    if bitstream.boot_address != boot_address:
        sys.exit(f"update_image: the bitstream boots {bitstream.boot_address:#08x} on a reload, "
                 f"expected {boot_address:#08x}")
    print(f"update_image: {bitstream.summary()}")
    return bitstream


def boot_record(image, address):
    body = RECORD_MAGIC + struct.pack("<IIII", RECORD_FORMAT, address, len(image), zlib.crc32(image))
    return body + struct.pack("<I", zlib.crc32(body))


def jump_table(address):
    # Dummy bytes, preamble, control register 0 cleared, jump with a read (0x03) at the address
    table = b"\xff" * 16 + b"\xff\xff\xbd\xb3" + b"\xff" * 4
    table += bytes([0x22, 0, 0, 0, 0, 0, 0, 0])
    table += bytes([0x7E, 0, 0, 0, 0x03]) + address.to_bytes(3, "big")
    return table + b"\xff" * (PAGE_BYTES - len(table))


def page_words(data):
    padded = data + b"\xff" * (-len(data) % 4)
    return [int.from_bytes(padded[i:i + 4], "little") for i in range(0, len(padded), 4)]


def byte_mask(length, index):
    valid = min(4, length - 4 * index)
    return (1 << (8 * valid)) - 1


class Sequence:
    def __init__(self):
        self.lines = []

    def step(self, name):
        self.lines.append(f"step {name}")

    def write(self, register, value):
        self.lines.append(f"write {register:#05x} {value:#010x}")

    def read(self, register, value, mask=0xFFFFFFFF):
        self.lines.append(f"read {register:#05x} {value:#010x} {mask:#010x}")

    def command(self, opcode, length=0):
        self.write(FLASH_COMMAND, (length << 16) | opcode)
        self.lines.append("idle")

    def ready(self):
        self.lines.append("ready")

    def load_page(self, data):
        for index, word in enumerate(page_words(data)):
            self.write(FLASH_PAGE + index, word)

    def program(self, address, data):
        self.load_page(data)
        self.write(FLASH_ADDRESS, address)
        self.command(0x06)
        self.command(0x02, len(data))
        self.ready()

    def verify(self, address, data):
        self.write(FLASH_ADDRESS, address)
        self.command(0x03, len(data))
        for index, word in enumerate(page_words(data)):
            self.read(FLASH_PAGE + index, word, byte_mask(len(data), index))

    def erase(self, opcode, address):
        self.write(FLASH_ADDRESS, address)
        self.command(0x06)
        self.command(opcode)
        self.ready()

    def reload(self):
        self.step("reload")
        self.ready()
        self.read(FLASH_RELOAD, FLASH_IDLE, FLASH_IDLE)
        self.write(FLASH_RELOAD, RELOAD_KEY)


def identify(sequence, jedec_id):
    sequence.step("identify")
    sequence.read(FLASH_BOUNDARY, GOLDEN_BOUNDARY)
    sequence.ready()
    sequence.command(0x9F, 3)
    sequence.read(FLASH_PAGE, int.from_bytes(jedec_id.to_bytes(3, "big"), "little"), 0x00FFFFFF)


def verify_image(sequence, image):
    for offset in range(0, len(image), PAGE_BYTES):
        sequence.verify(IMAGE_ADDRESS + offset, image[offset:offset + PAGE_BYTES])


def build(image, jedec_id):
    record = boot_record(image, IMAGE_ADDRESS)
    sequence = Sequence()

    # Check the card and the flash part
    identify(sequence, jedec_id)

    # Invalidate the boot record before any image byte changes
    sequence.step("invalidate")
    sequence.erase(0x20, RECORD_ADDRESS)
    sequence.verify(RECORD_ADDRESS, b"\xff" * len(record))

    sequence.step("erase")
    end = IMAGE_ADDRESS + len(image)
    for block in range(BOOT_ADDRESS, end, BLOCK_BYTES):
        sequence.erase(0xD8, block)

    sequence.step("program")
    for offset in range(0, len(image), PAGE_BYTES):
        sequence.program(IMAGE_ADDRESS + offset, image[offset:offset + PAGE_BYTES])

    sequence.step("verify")
    verify_image(sequence, image)

    # Write the boot record last, so an interrupted update leaves none
    sequence.step("record")
    sequence.program(RECORD_ADDRESS, record)
    sequence.verify(RECORD_ADDRESS, record)

    sequence.step("done")
    return sequence, record


def build_boot(image, jedec_id):
    record = boot_record(image, IMAGE_ADDRESS)
    sequence = Sequence()

    # Start the second image only when its record and every byte check out
    identify(sequence, jedec_id)
    sequence.step("check-record")
    sequence.verify(RECORD_ADDRESS, record)
    sequence.step("check-image")
    verify_image(sequence, image)
    sequence.reload()
    return sequence, record


def golden_flash(golden):
    if GOLDEN_ADDRESS + len(golden) > GOLDEN_BOUNDARY:
        sys.exit(f"update_image: the golden image ends at {GOLDEN_ADDRESS + len(golden):#08x}, "
                 f"past the golden area that ends at {GOLDEN_BOUNDARY:#08x}")
    flash = bytearray(b"\xff" * FLASH_BYTES)
    flash[GOLDEN_ADDRESS:GOLDEN_ADDRESS + len(golden)] = golden
    flash[JUMP_TABLE_ADDRESS:JUMP_TABLE_ADDRESS + PAGE_BYTES] = jump_table(0)
    print(f"update_image: golden image at {GOLDEN_ADDRESS:#08x} to {GOLDEN_ADDRESS + len(golden) - 1:#08x}, "
          f"jump table to 0x000000 at {JUMP_TABLE_ADDRESS:#08x}")
    return flash


def write_flash(flash, path):
    with open(path, "wb") as stream:
        stream.write(flash)
    print(f"update_image: wrote {len(flash)} bytes to {path}")


def whole_flash(golden, image):
    flash = golden_flash(golden)
    record = boot_record(image, IMAGE_ADDRESS)
    flash[RECORD_ADDRESS:RECORD_ADDRESS + len(record)] = record
    flash[IMAGE_ADDRESS:IMAGE_ADDRESS + len(image)] = image
    print(f"update_image: boot record at {RECORD_ADDRESS:#08x}, second image at {IMAGE_ADDRESS:#08x} "
          f"to {IMAGE_ADDRESS + len(image) - 1:#08x}")
    return flash


# Flash of a card that held PREVIOUS after the update sequence has written IMAGE over it. Bytes
# of PREVIOUS beyond the blocks that the update erases stay in the flash.
def updated_flash(golden, previous, image):
    flash = whole_flash(golden, previous)
    flash[RECORD_ADDRESS:RECORD_ADDRESS + 0x1000] = b"\xff" * 0x1000
    erase_end = BOOT_ADDRESS + -(-(IMAGE_ADDRESS + len(image) - BOOT_ADDRESS) // BLOCK_BYTES) * BLOCK_BYTES
    flash[BOOT_ADDRESS:erase_end] = b"\xff" * (erase_end - BOOT_ADDRESS)
    record = boot_record(image, IMAGE_ADDRESS)
    flash[IMAGE_ADDRESS:IMAGE_ADDRESS + len(image)] = image
    flash[RECORD_ADDRESS:RECORD_ADDRESS + len(record)] = record
    remaining = sum(value != 0xFF for value in flash[erase_end:JUMP_TABLE_BLOCK])
    print(f"update_image: update over the previous image erases {BOOT_ADDRESS:#08x} to {erase_end - 1:#08x}, "
          f"{remaining} bytes of the previous image stay beyond it")
    return flash


# Byte ranges of the flash map with their contents, None for erased
def flash_map(golden, image):
    record = boot_record(image, IMAGE_ADDRESS)
    golden_end = GOLDEN_ADDRESS + len(golden)
    image_end = IMAGE_ADDRESS + len(image)
    return [
        (0x000000, GOLDEN_ADDRESS, "erased page at address 0", None),
        (GOLDEN_ADDRESS, golden_end, "golden bitstream", golden),
        (golden_end, GOLDEN_BOUNDARY, "rest of the golden area", None),
        (RECORD_ADDRESS, RECORD_ADDRESS + len(record), "boot record", record),
        (RECORD_ADDRESS + len(record), RECORD_ADDRESS + 0x1000, "rest of the boot record sector", None),
        (RECORD_ADDRESS + 0x1000, BOOT_ADDRESS, "unused", None),
        (BOOT_ADDRESS, IMAGE_ADDRESS, "erased page at the boot address", None),
        (IMAGE_ADDRESS, image_end, "second bitstream", image),
        (image_end, JUMP_TABLE_BLOCK, "rest of the second image area", None),
        (JUMP_TABLE_BLOCK, JUMP_TABLE_ADDRESS, "jump table block", None),
        (JUMP_TABLE_ADDRESS, FLASH_BYTES, "jump table", jump_table(0)),
    ]


def check_flash(flash, golden, image):
    failures = []

    def report(first, last, name, problem):
        verdict = "pass" if problem is None else f"FAIL, {problem}"
        print(f"update_image: {first:#08x} to {last:#08x}  {name:46} {verdict}")
        if problem is not None:
            failures.append(name)

    if len(flash) != FLASH_BYTES:
        report(0, len(flash) - 1, "flash size", f"{len(flash)} bytes, expected {FLASH_BYTES}")
        return failures

    # Compare the map range by range
    for start, end, name, expected in flash_map(golden, image):
        actual = flash[start:end]
        if expected is None:
            expected = b"\xff" * (end - start)
        problem = None
        if actual != expected:
            first = next(index for index in range(end - start) if actual[index] != expected[index])
            problem = (f"{sum(a != b for a, b in zip(actual, expected))} bytes differ, the first at "
                       f"{start + first:#08x} ({actual[first]:#04x} for {expected[first]:#04x})")
        report(start, end - 1, name, problem)

    # Read the images back as the device finds them
    chain = [(0x000000, "golden image read at power-on", BOOT_ADDRESS),
             (BOOT_ADDRESS, "second image read at the golden boot address", 0x000000),
             (JUMP_TABLE_ADDRESS, "jump table read after a failed load", None)]
    for address, name, expected in chain:
        problem = None
        try:
            bitstream = Bitstream(flash, start=address, window=PREAMBLE_WINDOW)
            target = bitstream.jump if expected is None else bitstream.boot_address
            if expected is None and bitstream.jump is None:
                problem = "a bitstream, not a jump"
            elif expected is not None and bitstream.jump is not None:
                problem = f"a jump to {bitstream.jump:#08x}, not a bitstream"
            elif target != (expected if expected is not None else 0):
                problem = f"goes to {target:#08x}"
            else:
                print(f"update_image: {address:#08x} {bitstream.summary()}, preamble at {bitstream.preamble:#08x}")
        except BitstreamError as error:
            problem = str(error)
        report(address, address + PAGE_BYTES - 1, name, problem)

    # Check the record fields against the flash, as the boot check does
    fields = struct.unpack("<4sIIIII", bytes(flash[RECORD_ADDRESS:RECORD_ADDRESS + 24]))
    magic, version, address, length, image_crc, record_crc = fields
    problem = None
    if magic != RECORD_MAGIC or record_crc != zlib.crc32(bytes(flash[RECORD_ADDRESS:RECORD_ADDRESS + 20])):
        problem = "magic or record CRC wrong"
    elif version != RECORD_FORMAT or address != IMAGE_ADDRESS or address + length > JUMP_TABLE_BLOCK:
        problem = f"format {version}, image at {address:#08x}, {length} bytes"
    elif zlib.crc32(bytes(flash[address:address + length])) != image_crc:
        problem = "image CRC-32 differs from the flash"
    report(RECORD_ADDRESS, RECORD_ADDRESS + 23, "boot record fields", problem)
    return failures


def read_file(path):
    with open(path, "rb") as stream:
        data = stream.read()
    print(f"update_image: read {len(data)} bytes from {path}")
    return data


def main():
    parser = argparse.ArgumentParser(description="Check a bitstream and write the flash writer's register sequence "
                                                 "or the whole flash contents")
    parser.add_argument("image", help="bitstream to place above the golden image (golden image with --factory)")
    parser.add_argument("-o", "--output", help="register sequence or flash contents to write")
    parser.add_argument("--jedec-id", type=lambda text: int(text, 0), default=0xEF4018,
                        help="identification that the flash must return (default 0xEF4018)")
    parser.add_argument("--short", action="store_true",
                        help="accept a bitstream with fewer frames than the device (test images)")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--boot", action="store_true",
                      help="check the record and the image already in the flash, then start a reload")
    mode.add_argument("--factory", action="store_true",
                      help="write the whole flash contents with IMAGE as the golden image and the jump table")
    mode.add_argument("--flash-image", metavar="GOLDEN",
                      help="write the whole flash contents with GOLDEN, the boot record and IMAGE")
    mode.add_argument("--check-flash", metavar="FLASH",
                      help="check FLASH against the flash map with IMAGE and the --golden bitstream")
    mode.add_argument("--inspect", action="store_true", help="check the bitstream and print what it holds")
    parser.add_argument("--golden", help="golden bitstream for --check-flash")
    parser.add_argument("--previous", metavar="IMAGE",
                        help="with --flash-image, start from a card that holds this second image and write "
                             "the flash that the update leaves")
    parser.add_argument("--reload", action="store_true", help="start a reload after the update")
    arguments = parser.parse_args()
    if arguments.output is None and not (arguments.check_flash or arguments.inspect):
        parser.error("-o is required")
    if arguments.check_flash and not arguments.golden:
        parser.error("--check-flash needs --golden")
    if arguments.previous and not arguments.flash_image:
        parser.error("--previous needs --flash-image")

    image = read_file(arguments.image)
    if not image:
        sys.exit("update_image: the image is empty")

    if arguments.inspect:
        try:
            print(f"update_image: {Bitstream(image, full_device=not arguments.short).summary()}")
        except BitstreamError as error:
            sys.exit(f"update_image: not a bitstream for this card: {error}")
        return

    # The golden image must send a reload to the second image, which must send it back
    if arguments.factory:
        read_bitstream(image, BOOT_ADDRESS)
        write_flash(golden_flash(image), arguments.output)
        return
    read_bitstream(image, 0x000000, full_device=not arguments.short)

    # Refuse an image that would reach the jump table block
    end = IMAGE_ADDRESS + len(image)
    if end > JUMP_TABLE_BLOCK:
        sys.exit(f"update_image: the image ends at {end:#08x}, past the image area that ends at {JUMP_TABLE_BLOCK:#08x}")

    if arguments.flash_image or arguments.check_flash:
        golden = read_file(arguments.flash_image or arguments.golden)
        read_bitstream(golden, BOOT_ADDRESS)
        if arguments.flash_image and arguments.previous:
            previous = read_file(arguments.previous)
            read_bitstream(previous, 0x000000, full_device=not arguments.short)
            if IMAGE_ADDRESS + len(previous) > JUMP_TABLE_BLOCK:
                sys.exit("update_image: the previous image reaches the jump table block")
            write_flash(updated_flash(golden, previous, image), arguments.output)
            return
        if arguments.flash_image:
            write_flash(whole_flash(golden, image), arguments.output)
            return
        failures = check_flash(read_file(arguments.check_flash), golden, image)
        if failures:
            sys.exit(f"update_image: FAIL, {len(failures)} ranges differ from the flash map: {', '.join(failures)}")
        print("update_image: the flash matches the flash map")
        return

    if arguments.boot:
        sequence, record = build_boot(image, arguments.jedec_id)
    else:
        sequence, record = build(image, arguments.jedec_id)
        if arguments.reload:
            sequence.reload()
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(sequence.lines) + "\n")

    pages = -(-len(image) // PAGE_BYTES)
    blocks = -(-(end - BOOT_ADDRESS) // BLOCK_BYTES)
    print(f"update_image: image at {IMAGE_ADDRESS:#08x} to {end - 1:#08x}, {blocks} blocks of 64 KB, {pages} pages")
    print(f"update_image: image CRC-32 {zlib.crc32(image):#010x}, boot record {record.hex()}")
    print(f"update_image: wrote {len(sequence.lines)} lines to {arguments.output}")


if __name__ == "__main__":
    main()
