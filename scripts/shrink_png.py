#!/usr/bin/env python3
import struct
import sys
import zlib

import klayout.lay as lay
import numpy as np


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(source, target):
    image = lay.PixelBuffer.read_png(source)
    width, height = image.width(), image.height()
    pixels = np.array([[image.pixel(x, y) & 0xFFFFFF for x in range(width)] for y in range(height)], dtype=np.int64)

    # the 256 commonest colours form the palette, and every other colour takes its nearest
    colours, inverse, counts = np.unique(pixels, return_inverse=True, return_counts=True)
    palette = colours[np.argsort(-counts)[:256]]
    rgb = lambda values: np.stack([(values >> 16) & 255, (values >> 8) & 255, values & 255], axis=-1)
    distance = ((rgb(colours)[:, None, :] - rgb(palette)[None, :, :]) ** 2).sum(axis=-1)
    indices = distance.argmin(axis=1)[inverse].reshape(height, width).astype(np.uint8)

    rows = b"".join(b"\x00" + row.tobytes() for row in indices)
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", rgb(palette).astype(np.uint8).tobytes()))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
