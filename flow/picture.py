# ============================================================================
# picture.py
# PNG of placed cells coloured by unit
# ============================================================================
#
# Run with openroad -python. A cell takes the colour of its unit, the first
# part of its name (u_eb, u_fir and so on). Cells of no unit are grey, taps
# are left out and signal pins are black.

import argparse
import struct
import zlib

import odb

PALETTE = [
    (230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
    (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128),
]
GREY = (170, 170, 170)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)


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
    parser.add_argument("--odb", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--pixels_per_um", type=float, default=6.0)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    scale = args.pixels_per_um / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() * scale) + 1
    height = int(die.dy() * scale) + 1
    pixels = bytearray(WHITE * (width * height))

    def fill(box, colour):
        x0, x1 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale)
        y0, y1 = int((box.yMin() - die.yMin()) * scale), int((box.yMax() - die.yMin()) * scale)
        for y in range(max(y0, 0), min(max(y1, y0 + 1), height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(max(x1, x0 + 1), width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    # Flattened logic has lost its unit names, so a cell without one takes
    # the most common unit among its neighbours, spread over a few passes.
    unit_of = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name.startswith("u_") and "." in name:
            unit_of[inst.getId()] = name.split(".")[0]
    for _ in range(4):
        found = {}
        for inst in block.getInsts():
            if inst.getId() in unit_of or inst.getMaster().getName().startswith(PHYSICAL_ONLY):
                continue
            votes = {}
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND") or net.getITermCount() > 40:
                    continue
                for other in net.getITerms():
                    unit = unit_of.get(other.getInst().getId())
                    if unit:
                        votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[inst.getId()] = max(votes, key=votes.get)
        unit_of.update(found)

    colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(sorted(set(unit_of.values())))}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(PHYSICAL_ONLY) or not inst.isPlaced():
            continue
        fill(inst.getBBox(), colours.get(unit_of.get(inst.getId()), GREY))

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                grow = int(0.4 * block.getDbUnitsPerMicron())
                fill(odb.Rect(box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), BLACK)

    write_png(args.png, width, height, pixels)
    legend = ", ".join(f"{unit} rgb{colour}" for unit, colour in sorted(colours.items()))
    print(f"{args.png}: {width} x {height} pixels; {legend}; other cells grey")


main()
