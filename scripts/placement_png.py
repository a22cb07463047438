#!/usr/bin/env python3
import argparse
import ast
import json
import re
import struct
import zlib

# one colour per unit, by instance path prefix; anything else is grey
UNITS = [
    (r"^g_lane\[0\]\.engine|^lanes|^tables|^engine", (220, 60, 60)),
    (r"^g_lane\[1\]\.engine", (240, 140, 60)),
    (r"tile_buffer", (60, 120, 220)),
    (r"level_buffer", (60, 190, 220)),
    (r"bridge", (150, 90, 200)),
    (r"^rx_link", (60, 170, 90)),
    (r"^tx_link", (170, 200, 60)),
    (r"^trace", (200, 80, 170)),
    (r"^host", (120, 120, 60)),
]
GREY = (150, 150, 150)


def lane_colour(name):
    match = re.search(r"lanes\[(\d+)\]", name)
    if not match:
        return (90, 90, 90)
    lane = int(match.group(1))
    return ((lane * 97) % 200 + 40, (lane * 53) % 200 + 40, (lane * 151) % 200 + 40)


def colour(name):
    for pattern, rgb in UNITS:
        if re.search(pattern, name):
            return rgb
    return GREY


def read_regions(path):
    # the REGIONS list of the floorplan script, read without running it
    tree = ast.parse(open(path).read())
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == "REGIONS" for t in node.targets):
            # the list may build prefixes in comprehensions, so it is evaluated with no names in scope
            return eval(compile(ast.Expression(node.value), path, "eval"), {"__builtins__": {}})
    raise SystemExit("no REGIONS list in " + path)


def outline(pixels, width, scale, x0, y0, x1, y1):
    left, top, right, bottom = x0 * scale, y0 * scale, (x1 + 1) * scale - 1, (y1 + 1) * scale - 1
    for x in range(left, right + 1):
        for y in (top, bottom):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((0, 0, 0))
    for y in range(top, bottom + 1):
        for x in (left, right):
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes((0, 0, 0))


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="placed design written by nextpnr --write")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--by", choices=["unit", "lane"], default="unit")
    parser.add_argument("--regions", help="floorplan script whose REGIONS are outlined")
    arguments = parser.parse_args()

    with open(arguments.json) as handle:
        design = json.load(handle)
    module = next(iter(m for m in design["modules"].values() if m.get("cells")))
    tiles = {}
    placed = 0
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        rgb = lane_colour(name) if arguments.by == "lane" else colour(name)
        tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(rgb)
    if not placed:
        raise SystemExit("no placed cells in " + arguments.json)

    # 85k device grid is 126 x 95 tiles
    columns, rows, scale = 127, 96, arguments.scale
    width, height = columns * scale, rows * scale
    pixels = bytearray([255] * (width * height * 3))
    for (x, y), colours in tiles.items():
        rgb = max(set(colours), key=colours.count)
        for dy in range(scale - 1):
            for dx in range(scale - 1):
                offset = ((y * scale + dy) * width + x * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    if arguments.regions:
        for _, _, x0, y0, x1, y1 in read_regions(arguments.regions):
            outline(pixels, width, scale, x0, y0, x1, y1)
    write_png(arguments.png, width, height, pixels)
    print(f"{placed} cells in {len(tiles)} tiles drawn into {arguments.png}")


if __name__ == "__main__":
    main()
