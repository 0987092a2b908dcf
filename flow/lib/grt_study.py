#!/usr/bin/env python3
# Global route study figures and maps
import argparse
import json
import os
import re
import struct
import zlib

import numpy as np

GCELL = 6900
PITCH = {"met1": 340, "met2": 460, "met3": 680, "met4": 920}
LAYERS = ["met1", "met2", "met3", "met4"]


def read_guides(path):
    nets = {}
    name = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            if line == "(":
                boxes = []
                continue
            if line == ")":
                nets[name] = boxes
                continue
            parts = line.split()
            if len(parts) == 5:
                boxes.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
            else:
                name = line
    return nets


def read_log(path):
    macros = {}
    adjust = None
    overflow = {}
    wirelength = None
    text = open(path).read()
    for match in re.finditer(r"study: macro (\S+) (\S+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text):
        macros[match.group(1).split("/")[0]] = (match.group(2),) + tuple(float(match.group(i)) for i in range(3, 7))
    match = re.search(r"study: adjustments (\S+) (\S+) (\S+) (\S+)", text)
    adjust = [float(x) for x in match.groups()]
    report = text[text.rindex("Final congestion report"):]
    for layer in LAYERS + ["Total"]:
        match = re.search(rf"^{layer}\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)", report, re.M)
        overflow[layer] = int(match.group(6))
    wirelength = int(re.search(r"GRT-0018\] Total wirelength: (\d+) um", text).group(1))
    match = re.search(r"study: die (\d+) (\d+) core (\d+) (\d+) (\d+) (\d+)", text)
    outline = [int(value) for value in match.groups()]
    return macros, adjust, overflow, wirelength, outline


def usage_maps(nets, width, height):
    # Wire use of each gcell edge, one count a net; vias and pin stubs that
    # stay inside one gcell use no edge
    maps = {layer: np.zeros((height, width), dtype=np.int32) for layer in LAYERS}
    for boxes in nets.values():
        edges = set()
        for x0, y0, x1, y1, layer in boxes:
            if layer not in maps:
                continue
            gx0, gx1 = x0 // GCELL, (x1 - 1) // GCELL
            gy0, gy1 = y0 // GCELL, (y1 - 1) // GCELL
            if layer in ("met1", "met3"):
                for ix in range(gx0, gx1):
                    edges.add((layer, gy0, ix))
            else:
                for iy in range(gy0, gy1):
                    edges.add((layer, iy, gx0))
        for layer, iy, ix in edges:
            maps[layer][iy, ix] += 1
    return maps


def net_length(boxes):
    length = 0
    for x0, y0, x1, y1, layer in boxes:
        if layer in PITCH:
            length += max(x1 - x0, y1 - y0) - GCELL
    return length / 1000.0


def band_max(maps, capacity, x0, x1, y0, y1):
    result = {}
    ix0, ix1 = int(x0 * 1000) // GCELL, int(x1 * 1000) // GCELL
    iy0, iy1 = int(round(y0 * 1000)) // GCELL, int(round(y1 * 1000) - 1) // GCELL
    for layer in LAYERS:
        window = maps[layer][iy0:iy1 + 1, ix0:ix1 + 1]
        worst = int(window.max())
        result[layer] = f"{worst}/{capacity[layer]}"
    return result


def colour(ratio):
    # Dark blue through green and yellow to red, white above capacity
    stops = [(0.0, (20, 20, 60)), (0.4, (30, 120, 200)), (0.7, (60, 190, 80)),
             (0.9, (240, 220, 40)), (1.0, (230, 60, 30))]
    if ratio > 1.0:
        return (255, 255, 255)
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height - 1, -1, -1))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Software\x00flow/lib/grt_study.py"))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_overflow(path):
    cells = []
    if not os.path.exists(path):
        return cells
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\)", open(path).read()):
        cells.append((int(round(float(match.group(1)) * 1000)) // GCELL,
                      int(round(float(match.group(2)) * 1000)) // GCELL))
    return cells


def picture(path, maps, capacity, macros, layers, window, scale, overflow=()):
    x0, y0, x1, y1 = [int(v * 1000) // GCELL for v in window]
    panels = []
    for layer in layers:
        ratio = maps[layer][y0:y1, x0:x1] / float(capacity[layer])
        image = np.zeros(ratio.shape + (3,), dtype=np.uint8)
        for iy in range(ratio.shape[0]):
            for ix in range(ratio.shape[1]):
                image[iy, ix] = colour(ratio[iy, ix])
        # Overflowed gcells in magenta
        for ox, oy in overflow:
            if x0 <= ox < x1 and y0 <= oy < y1:
                image[oy - y0, ox - x0] = (255, 0, 255)
        image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
        # Macro outlines in grey
        for orient, mx0, my0, mx1, my1 in macros.values():
            px0 = int((mx0 * 1000 / GCELL - x0) * scale)
            px1 = int((mx1 * 1000 / GCELL - x0) * scale)
            py0 = int((my0 * 1000 / GCELL - y0) * scale)
            py1 = int((my1 * 1000 / GCELL - y0) * scale)
            for px in range(max(px0, 0), min(px1 + 1, image.shape[1])):
                for py in (py0, py1):
                    if 0 <= py < image.shape[0]:
                        image[py, px] = (160, 160, 160)
            for py in range(max(py0, 0), min(py1 + 1, image.shape[0])):
                for px in (px0, px1):
                    if 0 <= px < image.shape[1]:
                        image[py, px] = (160, 160, 160)
        panels.append(image)
        panels.append(np.full((4, image.shape[1], 3), 255, dtype=np.uint8))
    write_png(path, np.concatenate(panels[-2::-1], axis=0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="STUDY_OUT of grt_study.tcl")
    parser.add_argument("log", help="that session's log")
    parser.add_argument("--pictures", help="path prefix of the PNG maps")
    args = parser.parse_args()
    folder = args.folder

    macros, adjust, overflow, wirelength, outline = read_log(args.log)
    die = outline[:2]
    core = (outline[3] / 1000.0, outline[5] / 1000.0)
    print(f"grt_study: reading {folder}/route.guide")
    nets = read_guides(f"{folder}/route.guide")
    width = die[0] // GCELL + 1
    height = die[1] // GCELL + 1
    maps = usage_maps(nets, width, height)
    capacity = {layer: int(GCELL / PITCH[layer] * (1.0 - a)) for layer, a in zip(LAYERS, adjust)}

    # Worst edge use next to each row's core-facing edge
    south = [macros[name] for name in ("u_hist2", "u_hist3", "u_taps")]
    north = [macros[name] for name in ("u_hist0", "u_hist1", "u_kstate")]
    south_face = max(m[4] for m in south)
    north_face = min(m[2] for m in north)
    west = min(m[1] for m in south + north)
    figures = {
        "overflow": overflow,
        "wirelength_um": wirelength,
        "capacity_per_gcell": capacity,
        "south_face_3_gcells": band_max(maps, capacity, west, max(m[3] for m in south),
                                        south_face, south_face + 3 * 6.9),
        "north_face_3_gcells": band_max(maps, capacity, west, max(m[3] for m in north),
                                        north_face - 3 * 6.9, north_face),
    }

    # Die-edge channels, under each macro only
    for row, names, edge in (("south", ("u_hist2", "u_hist3", "u_taps"), core[0]),
                             ("north", ("u_hist0", "u_hist1", "u_kstate"), core[1])):
        worst = {}
        for name in names:
            orient, mx0, my0, mx1, my1 = macros[name]
            y0, y1 = (edge, my0) if row == "south" else (my1, edge)
            for layer, text in band_max(maps, capacity, mx0 + 6.9, mx1 - 6.9, y0, y1).items():
                worst[layer] = max(worst.get(layer, 0), int(text.split("/")[0]))
        figures[f"{row}_edge_channel"] = {layer: f"{worst[layer]}/{capacity[layer]}" for layer in LAYERS}

    # Global-route length of each table's nets, its clock left out
    # A net with no guide has one pin only (an unread output).
    for table in ("u_taps", "u_kstate", "u_hist0", "u_hist2"):
        names = [line.strip() for line in open(f"{folder}/nets_{table}.txt") if line.strip()]
        lengths = []
        for name in names:
            boxes = nets.get(name) or nets.get(name.replace("\\", ""))
            if name != "core_clock" and boxes is not None:
                lengths.append(net_length(boxes))
        figures[f"{table}_nets"] = {"count": len(lengths), "total_um": round(sum(lengths)),
                                    "longest_um": round(max(lengths))}

    print(json.dumps(figures, indent=1))
    with open(f"{folder}/figures.json", "w") as handle:
        json.dump(figures, handle, indent=1)

    if args.pictures:
        overflowed = read_overflow(f"{folder}/congestion.rpt")
        picture(f"{args.pictures}_die.png", maps, capacity, macros, ["met2", "met4"],
                (0, 0, die[0] / 1000, die[1] / 1000), 1, overflowed)
        picture(f"{args.pictures}_south_edge.png", maps, capacity, macros, ["met2", "met4"],
                (900, south_face - 6 * 6.9, 2200, south_face + 30 * 6.9), 3, overflowed)
        print(f"grt_study: maps {args.pictures}_die.png, {args.pictures}_south_edge.png")


if __name__ == "__main__":
    main()
