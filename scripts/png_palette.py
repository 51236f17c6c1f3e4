#!/usr/bin/env python3
"""Shrinks a layout picture: two bits a colour channel in a palette PNG, optionally scaled down."""

import argparse
import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_palette: {path} is no PNG")
    position, chunks = 8, {}
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IDAT":
            idat += body
        else:
            chunks[kind] = body
        position += 12 + length
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunks[b"IHDR"])
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"png_palette: {path} must be 8-bit RGB or RGBA without interlacing")
    raw = np.frombuffer(zlib.decompress(idat), dtype=np.uint8).reshape(height, 1 + width * channels)
    stride = width * channels
    pixels = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind, line = raw[row, 0], raw[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            # Sub, Average and Paeth depend on the pixel to the left, so they go pixel by pixel.
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    p = left + up - corner
                    pa, pb, pc = abs(p - left), abs(p - up), abs(p - corner)
                    guess = left if pa <= pb and pa <= pc else up if pb <= pc else corner
                current[x] = (line[x] + guess) & 255
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_palette_png(path, rgb, comment):
    height, width, _ = rgb.shape
    index = ((rgb[:, :, 0] >> 6) << 4) | ((rgb[:, :, 1] >> 6) << 2) | (rgb[:, :, 2] >> 6)
    codes = np.arange(64)
    palette = np.stack([(codes >> 4) * 85, ((codes >> 2) & 3) * 85, (codes & 3) * 85], axis=1).astype(np.uint8)
    rows = np.hstack([np.zeros((height, 1), dtype=np.uint8), index.astype(np.uint8)])
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", palette.tobytes()))
        if comment:
            file.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
        file.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        file.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--step", type=int, default=1, help="keep every STEP-th pixel in each direction")
parser.add_argument("--max-bytes", type=int, help="fail if the result is larger")
parser.add_argument("--comment", help="text stored in the picture, such as its generator")
args = parser.parse_args()

picture = read_png(args.input)[::args.step, ::args.step]
write_palette_png(args.output, picture, args.comment)
size = len(open(args.output, "rb").read())
print(f"png_palette: {args.output}, {picture.shape[1]} x {picture.shape[0]} px, {size} bytes")
if args.max_bytes and size > args.max_bytes:
    sys.exit(f"png_palette: {size} bytes, over {args.max_bytes}")
