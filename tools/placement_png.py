#!/usr/bin/env python3
# ============================================================================
# placement_png.py   placed-cell density picture from a placement SVG
# ============================================================================
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" stroke="([^"]+)" fill="([^"]+)"')
PLACED = "#FF8080"


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: placement_png.py PLACEMENT_SVG OUT_PNG")
    text = Path(sys.argv[1]).read_text()
    header = re.search(r'viewBox="0 0 ([\d.]+) ([\d.]+)"', text)
    if not header:
        raise SystemExit("placement_png: no viewBox in the SVG")
    view_width, view_height = float(header.group(1)), float(header.group(2))
    width = 640
    height = int(width * view_height / view_width)
    scale = width / view_width

    # Tiles outlined grey, placed cells counted per pixel
    tiles = np.zeros((height, width), dtype=np.int32)
    cells = np.zeros((height, width), dtype=np.int32)
    placed = 0
    for x, y, w, h, stroke, fill in RECT.findall(text):
        col = min(width - 1, int(float(x) * scale))
        row = min(height - 1, int(float(y) * scale))
        if fill == PLACED:
            cells[row, col] += 1
            placed += 1
        elif stroke != "#fff":
            tiles[row, col] += 1
    if placed == 0:
        raise SystemExit("placement_png: no placed cells found")

    # Coarse bins so that the density reads at this size
    block = 4
    rows, cols = height // block, width // block
    cells = cells[:rows * block, :cols * block].reshape(rows, block, cols, block).sum(axis=(1, 3))
    tiles = tiles[:rows * block, :cols * block].reshape(rows, block, cols, block).sum(axis=(1, 3))
    cells = np.kron(cells, np.ones((block, block), dtype=np.int32))
    tiles = np.kron(tiles, np.ones((block, block), dtype=np.int32))
    height, width = cells.shape

    rgb = np.full((height, width, 3), 255, dtype=np.uint8)
    rgb[tiles > 0] = (225, 225, 225)
    level = np.clip(cells / max(1, np.percentile(cells[cells > 0], 95)), 0, 1)
    used = cells > 0
    rgb[used, 0] = 200 - (120 * level[used]).astype(np.uint8)
    rgb[used, 1] = 40 + (40 * (1 - level[used])).astype(np.uint8)
    rgb[used, 2] = 40
    write_png(sys.argv[2], rgb)
    print(f"placement_png: {placed} placed cells, {width}x{height} pixels")


if __name__ == "__main__":
    main()
