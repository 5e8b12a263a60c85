#!/usr/bin/env python3
"""PNG to a palette of few colours"""

import struct
import sys
import zlib

import numpy


def read_png(path):
    """Pixels of an 8-bit RGB or RGBA PNG as an array of rows."""
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"png_palette: {path} is no PNG")
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    header = dict(chunks)[b"IHDR"]
    width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", header)
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"png_palette: {path} is not 8-bit RGB or RGBA")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, stride + 1)
    pixels = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + guess) & 0xFF
        pixels[y] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    source, target = sys.argv[1:3]
    colours = 16
    pixels = read_png(source)
    height, width, _ = pixels.shape
    print(f"png_palette: {source} is {width} x {height}")

    # Keep the most common colours and map every pixel to the nearest
    flat = pixels.reshape(-1, 3)
    found, counts = numpy.unique(flat, axis=0, return_counts=True)
    palette = found[numpy.argsort(counts)[::-1][:colours]].astype(numpy.int32)
    distances = ((flat[:, None, :].astype(numpy.int32) - palette[None, :, :]) ** 2).sum(axis=2)
    index = distances.argmin(axis=1).astype(numpy.uint8).reshape(height, width)

    # Write a 4-bit indexed PNG
    packed = (index[:, 0::2] << 4) | numpy.pad(index[:, 1::2], ((0, 0), (0, width % 2)))
    raw = b"".join(b"\x00" + row.tobytes() for row in packed.astype(numpy.uint8))
    header = struct.pack(">IIBBBBB", width, height, 4, 3, 0, 0, 0)
    body = palette.astype(numpy.uint8).tobytes()
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", body)
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    print(f"png_palette: wrote {target} with {len(palette)} colours")


if __name__ == "__main__":
    main()
