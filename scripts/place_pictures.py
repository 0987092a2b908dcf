# Placement pictures
# Run by KLayout: klayout -zz -r scripts/place_pictures.py -rd def_file=... -rd rudy=... -rd out=... -rd lefs="a.lef b.lef"
import struct
import zlib

import pya


def write_png(path, width, height, pixels):
    # Write 8-bit RGB rows without an imaging library
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat_colour(fraction):
    # Blue through green and yellow to red
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 160, 60)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Placement picture
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split()
# Leave out the power grid, which hides the cells at this scale
options.lefdef_config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(out + "/3_place.png", 1600, 1340)
print("place_pictures: " + out + "/3_place.png")

# Congestion estimate
with open(rudy) as handle:
    columns, rows, tile = handle.readline().split()
    columns, rows = int(columns), int(rows)
    grid = [[float(value) for value in line.split()] for line in handle]
# Scale to the 99th percentile, so that a few dense tiles don't flatten the rest
values = sorted(value for row in grid for value in row)
peak = values[int(0.99 * (len(values) - 1))] or 1.0
scale = 8
width, height = columns * scale, rows * scale
pixels = bytearray(width * height * 3)
for row in range(rows):
    for column in range(columns):
        colour = heat_colour(grid[row][column] / peak)
        for dy in range(scale):
            y = height - 1 - (row * scale + dy)
            for dx in range(scale):
                offset = (y * width + column * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)
write_png(out + "/3_place_congestion.png", width, height, pixels)
print("place_pictures: %s/3_place_congestion.png, %d x %d tiles of %s um, red at %.3f um/um2 (99th percentile)"
      % (out, columns, rows, tile, peak))
