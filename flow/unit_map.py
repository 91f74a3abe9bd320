"""Placement picture with each unit's cells in a colour of its own, and the legend as text."""
import struct
import sys
import zlib

import numpy

COLOURS = {
    "macro": (110, 110, 110),
    "u_canceller": (230, 60, 60),
    "u_snapshot": (250, 170, 40),
    "u_channelizer": (60, 170, 230),
    "u_scheduler": (160, 90, 220),
    "u_postproc": (60, 200, 90),
    "g_lane[0]": (30, 90, 200),
    "g_lane[1]": (20, 130, 150),
    "g_lane[2]": (40, 160, 100),
    "g_lane[3]": (120, 160, 30),
    "u_record_store": (240, 100, 190),
    "u_regs": (200, 200, 60),
    "u_axi_slave": (200, 200, 200),
    "u_mbist": (150, 60, 60),
}
OTHER = (90, 60, 40)


def main(boxes_path, image_path, scale=2.0):
    lines = [line.split() for line in open(boxes_path)]
    width, height = (float(value) for value in lines[0][3:5])
    columns, rows = int(width / scale) + 1, int(height / scale) + 1
    image = numpy.zeros((rows, columns, 3), dtype=numpy.uint8)
    counts = {}
    macros = []
    registers = {}
    for unit, *box in lines[1:]:
        x0, y0, x1, y1 = (float(value) / scale for value in box[:4])
        if unit == "macro":
            macros.append(tuple(float(value) for value in box[:4]))
        elif len(box) > 4 and box[4] == "1":
            registers.setdefault(unit, []).append(((float(box[0]) + float(box[2])) / 2, (float(box[1]) + float(box[3])) / 2))
        unit = "u_snapshot" if unit.startswith("u_snapshot.g_bank") else unit
        colour = COLOURS.get(unit, OTHER)
        counts[unit if unit in COLOURS else "other"] = counts.get(unit if unit in COLOURS else "other", 0) + 1
        image[rows - 1 - int(y1):rows - int(y0), int(x0):int(x1) + 1] = colour
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(image_path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        png.write(chunk(b"IEND", b""))
    for unit, count in sorted(counts.items()):
        print(f"{unit:16s} {count:6d} cells  colour {COLOURS.get(unit, OTHER)}")
    return side_table(macros, registers)


def side_table(macros, registers):
    """Registers of each unit below and above each macro row, within the row's width."""
    rows = {}
    for box in macros:
        rows.setdefault((round(box[1], 2), round(box[3], 2)), []).append(box)
    straddling = 0
    for (bottom, top), boxes in sorted(rows.items(), reverse=True):
        left = min(box[0] for box in boxes)
        right = max(box[2] for box in boxes)
        print(f"macro row y {bottom:.1f} to {top:.1f}, x {left:.1f} to {right:.1f}: registers below / above")
        for unit, points in sorted(registers.items()):
            inside = [y for x, y in points if left <= x <= right]
            below = sum(1 for y in inside if y < bottom)
            above = sum(1 for y in inside if y > top)
            if below and above:
                straddling += 1
            if below or above:
                mark = "  STRADDLES" if below and above else ""
                print(f"  {unit:28s} {below:6d} {above:6d}{mark}")
    print(f"units straddling a macro row: {straddling}")
    return straddling


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
