#!/usr/bin/env python3
# Short ECP5 test bitstream

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from update_image import DEVICE_IDCODE, FRAME_BITS, PREAMBLE, Bitstream, crc16  # noqa: E402

parser = argparse.ArgumentParser(description="Write a compressed LFE5U-85F bitstream with fewer frames than the "
                                             "device, which the configuration model loads with FULL_DEVICE off")
parser.add_argument("output")
parser.add_argument("--bytes", type=int, required=True, help="exact file length, reached with trailing dummy bytes")
parser.add_argument("--seed", type=int, required=True)
arguments = parser.parse_args()

generator = random.Random(arguments.seed)
dictionary = bytes(generator.sample(range(3, 255), 8))
frame_bytes = -(-(FRAME_BITS // 8) // 8) * 8


# Compress a frame with the four codes of the format, left to right
def compress(frame):
    bits = []
    for value in frame:
        if value == 0:
            bits.append("0")
        elif value & (value - 1) == 0:
            bits.append("100" + format(value.bit_length() - 1, "03b"))
        elif value in dictionary:
            bits.append("101" + format(dictionary.index(value), "03b"))
        else:
            bits.append("11" + format(value, "08b"))
    text = "".join(bits)
    text += "0" * (-len(text) % 8)
    return int(text, 2).to_bytes(len(text) // 8, "big")


# Write the header commands as ecppack does, with the multiboot flag and boot address 0
comment = b"\xff\x00" + f"Part: LFE5U-85F test image seed {arguments.seed}".encode() + b"\x00\xff"
header = bytes([0x3B, 0, 0, 0, 0xE2, 0, 0, 0]) + DEVICE_IDCODE.to_bytes(4, "big")
header += bytes([0x22, 0, 0, 0, 0x40, 0x10, 0, 0, 0x46, 0, 0, 0, 0x02, 0, 0, 0]) + dictionary[::-1]
tail = b"\xff" * 12 + bytes([0x5E, 0, 0, 0])

# Add frames of mixed content until the next one would not fit
frames = []
size = len(comment) + len(PREAMBLE) + 4 + len(header) + 4 + len(tail)
while True:
    frame = bytes(generator.choice([0, 0, 1 << generator.randrange(8), generator.choice(dictionary),
                                    generator.randrange(256)]) for _ in range(frame_bytes))
    packed = compress(frame)
    if size + len(packed) + 3 > arguments.bytes:
        break
    frames.append(packed)
    size += len(packed) + 3
if not frames:
    parser.error(f"{arguments.bytes} bytes do not hold one frame")

# Every frame carries its own CRC-16, which also covers the dummy byte ahead of it
stream = bytearray(header + bytes([0xB8, 0x91]) + len(frames).to_bytes(2, "big"))
crc = crc16(0, stream[4:])
for index, packed in enumerate(frames):
    crc = crc16(crc, packed)
    stream += packed + crc.to_bytes(2, "big") + b"\xff"
    crc = crc16(0, b"\xff")
stream += tail
image = comment + PREAMBLE + b"\xff" * 4 + bytes(stream)
image += b"\xff" * (arguments.bytes - len(image))

# Read the result back as the device would
bitstream = Bitstream(image, full_device=False)
with open(arguments.output, "wb") as handle:
    handle.write(image)
print(f"make_test_image: wrote {len(image)} bytes with seed {arguments.seed}, {bitstream.summary()}, "
      f"to {arguments.output}")
