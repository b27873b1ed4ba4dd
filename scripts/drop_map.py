# ==================================================================
# drop_map.py    Static drop map of one rail from a sign-off IR run
# ==================================================================

# Reads the solver's voltage file of one net (ir/NET.voltage.csv in a
# sign-off run folder) and writes a PNG with one pixel per square of
# cell_um: white where the pins of that square see no drop, dark red at
# the rail's worst drop, the worst pin of the square deciding. Pixels
# without pins stay grey.
#
#   python3 scripts/drop_map.py RUN/ir/VDD.voltage.csv VOLTS OUT.png

import csv
import struct
import sys
import zlib

cell_um = 1.0


def drop_of(volts, supply):
    return supply - volts if supply > 0 else volts


def colour(share):
    # white, yellow, red, dark red
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 220, 0)), (0.66, (230, 40, 0)), (1.0, (100, 0, 0))]
    for (s0, c0), (s1, c1) in zip(stops, stops[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    source, supply, output = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    worst = {}
    with open(source) as handle:
        for row in csv.DictReader(handle):
            key = (int(float(row["X location"]) / cell_um), int(float(row["Y location"]) / cell_um))
            drop = drop_of(float(row["Voltage"]), supply)
            worst[key] = max(worst.get(key, 0.0), drop)
    width = max(x for x, _ in worst) + 1
    height = max(y for _, y in worst) + 1
    top = max(worst.values())
    rows = []
    for y in reversed(range(height)):
        row = []
        for x in range(width):
            row.extend(colour(worst[(x, y)] / top) if (x, y) in worst else (200, 200, 200))
        rows.append(row)
    write_png(output, width, height, rows)
    print(f"{output}: {width} x {height} px, worst {top * 1000:.2f} mV")


main()
