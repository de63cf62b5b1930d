#!/usr/bin/env python3
# ----------------------------------------------------------------------
# outline.py
# Die outline and track count of the top
# ----------------------------------------------------------------------
"""Derive the L outline around the slice frame and count the tracks that
the channels, the band, the strip and the crossing over u_slice1 offer
against the wires that must pass them. The frame is the slice's own
floorplan once the slice flow has made one, else it is sized from the
slice area.
"""

import argparse
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets of the specification
UTILIZATION = 0.53
CHANNEL_MAX = 12.0
TRACK_SHARE = 0.70

# Plan's first estimate, used until the slice is synthesized
PLAN_SLICE_AREA = 16100.0

# The slice flow's floorplan, then its abstract, fix the frame once made
SLICE_FLOORPLAN = os.path.join(ROOT, "build", "bpa_slice", "1_floorplan.def")
SLICE_LEF = os.path.join(ROOT, "build", "bpa_slice", "bpa_slice.lef")

# Grid of the outline, in nm. The slice height holds whole rows and M4
# tracks (8 rows are 45 tracks), and half the die height ends on a row. A
# mirrored slice keeps its M5 pins on the top's tracks only when the slice
# width and the channel both lie 24 nm off the 48 nm M5 pitch, and the width
# then holds whole sites (0.216 um plus a multiple of 0.432 um).
HEIGHT_STEP = 2160
WIDTH_STEP = 432
WIDTH_OFFSET = 216
DIE_STEP = 1080
M5_PITCH = 48

# Slice SRAMs (plan section 3)
SLICE_MACROS = {"fakeregfile_64x64": 8, "fakeram_256x64": 4}
TOP_MACROS = {"fakeram7_64x256": 1, "fakeram_256x64": 1}

# Layers by direction of their tracks; M1 holds cell pins only, M8 and M9
# carry power only
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]


# ----------------------------------------------------------------------
# Kit and repository data
# ----------------------------------------------------------------------

def macro_size(name):
    path = os.path.join(KIT, "lef", name + ".lef")
    with open(path) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def track_pitches():
    """Pitch across the tracks of each layer, from the kit's track script.
    A layer given by several make_tracks lines has that many tracks per
    pitch (M2 has seven per row), so its mean pitch is pitch / lines."""
    lines = {}
    path = os.path.join(KIT, "openRoad", "make_tracks.tcl")
    with open(path) as tracks:
        for line in tracks:
            fields = line.split()
            if len(fields) < 2 or fields[0] != "make_tracks":
                continue
            options = dict(zip(fields[2::2], fields[3::2]))
            lines.setdefault(fields[1], []).append(
                (float(options["-x_pitch"]), float(options["-y_pitch"])))
    pitch = {}
    for layer, entries in lines.items():
        x_pitch, y_pitch = entries[0]
        pitch[layer] = {"x": x_pitch, "y": y_pitch / len(entries)}
    return pitch


def port_bits(path):
    """Bits of every port of the one module in a Verilog file."""
    bits = {}
    pattern = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                high = int(match.group(2) or 0)
                low = int(match.group(3) or 0)
                bits[match.group(4)] = abs(high - low) + 1
    return bits


def std_cell_areas():
    areas = {}
    for name in os.listdir(os.path.join(KIT, "lef")):
        if not name.startswith("asap7sc7p5t_28_"):
            continue
        with open(os.path.join(KIT, "lef", name)) as lef:
            text = lef.read()
        for macro, width, height in re.findall(
                r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            areas[macro] = float(width) * float(height)
    return areas


def slice_cell_area(netlist):
    """Standard-cell area of the synthesized slice, or None while the netlist
    does not yet hold the slice's SRAMs (before the RTL is complete)."""
    if not os.path.exists(netlist):
        return None
    areas = std_cell_areas()
    total = 0.0
    macros = 0
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
            if not match:
                continue
            if match.group(1) in areas:
                total += areas[match.group(1)]
            elif match.group(1) in SLICE_MACROS:
                macros += 1
    if macros < sum(SLICE_MACROS.values()):
        return None
    return total


# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

def frame(width, height, band):
    """Die width W = 3w + 2c around slices of w x h nm: on the die grid, with
    c at most CHANNEL_MAX, 24 nm off the M5 pitch, and b = W/4 - h at least
    band. Returns (band excess, channel, die width) of the W with the least
    band, or None."""
    best = None
    low = math.ceil((3 * width + 2 * 1000 * (CHANNEL_MAX - 1)) / DIE_STEP)
    high = math.floor((3 * width + 2 * 1000 * CHANNEL_MAX) / DIE_STEP)
    for die_steps in range(low, high + 1):
        die_width = die_steps * DIE_STEP
        channel = (die_width - 3 * width) // 2
        band_nm = die_width // 4 - height
        if (die_width - 3 * width) % 2 or channel % M5_PITCH != M5_PITCH // 2:
            continue
        if channel > CHANNEL_MAX * 1000 or band_nm < band * 1000:
            continue
        if best is None or band_nm - band * 1000 < best[0]:
            best = (band_nm - band * 1000, channel, die_width)
    return best


def shape_of(width, height, channel, die_width):
    # The channel under u_slice3 keeps its M4 pins on the tracks
    north_channel = channel - M5_PITCH // 2
    return {
        "slice_width": width / 1000,
        "slice_height": height / 1000,
        "channel": channel / 1000,
        "north_channel": north_channel / 1000,
        "band": (die_width // 4 - height) / 1000,
        "die_width": die_width / 1000,
        "die_height": die_width / 2000,
    }


def outline(slice_area, band):
    """Slice w x h and die W x H with 3w + 2c = W = 2H and H = 2h + 2b.
    These give 4h^2 + (4b - 2c)h - 3A = 0 for a slice of area A. Of the
    outlines on the grid near that solution, the one is taken whose band is
    at least b and nearest it, then whose slice area is nearest A."""
    coefficient = 4 * band - 2 * CHANNEL_MAX
    ideal = (-coefficient + math.sqrt(coefficient ** 2 + 48 * slice_area)) / 8
    best = None
    for height_steps in range(round(ideal * 1000 / HEIGHT_STEP) - 2, round(ideal * 1000 / HEIGHT_STEP) + 3):
        height = height_steps * HEIGHT_STEP
        ideal_width = slice_area * 1e6 / height
        for width_steps in range(round(ideal_width / WIDTH_STEP) - 4, round(ideal_width / WIDTH_STEP) + 5):
            width = width_steps * WIDTH_STEP + WIDTH_OFFSET
            found = frame(width, height, band)
            if found is None:
                continue
            cost = (found[0], abs(width * height / 1e6 - slice_area))
            if best is None or cost < best[0]:
                best = (cost, height, width, found[1], found[2])
    _, height, width, channel, die_width = best
    return shape_of(width, height, channel, die_width)


def outline_around(width_um, height_um, band):
    """Outline around a slice frame that the slice flow has fixed."""
    width = round(width_um * 1000)
    height = round(height_um * 1000)
    if height % HEIGHT_STEP or (width - WIDTH_OFFSET) % WIDTH_STEP:
        raise ValueError("slice frame %.3f x %.3f um is off the outline grid" % (width_um, height_um))
    found = frame(width, height, band)
    if found is None:
        raise ValueError("no die around a %.3f x %.3f um slice has channels of at most %.0f um "
                         "and a band of at least %.2f um" % (width_um, height_um, CHANNEL_MAX, band))
    return shape_of(width, height, found[1], found[2])


def slice_frame(paths):
    """Width and height of the slice from the first of its floorplan DEF or
    its LEF that exists, with the file it came from."""
    for path in paths:
        if not path or not os.path.exists(path):
            continue
        with open(path) as source:
            text = source.read()
        if path.endswith(".def"):
            scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
            points = [(int(x), int(y)) for x, y in re.findall(
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            return (max(xs) - min(xs)) / scale, (max(ys) - min(ys)) / scale, path
        match = re.search(r"^MACRO\s+bpa_slice\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
        if match:
            return float(match.group(1)), float(match.group(2)), path
    return None


# ----------------------------------------------------------------------
# Power grid of the top, from the flow's settings
# ----------------------------------------------------------------------

def read_setting(path, name):
    if not os.path.exists(path):
        return None
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+%s\s+(\S+)" % name, line)
            if match:
                return match.group(1)
    return None


def pdn_settings(path):
    values = {}
    with open(path) as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(pdn_\w+)\s+(\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def blocked_tracks(strap_width, pitch):
    """Tracks that one strap takes: those closer than a wire's spacing."""
    return math.floor((strap_width + pitch) / pitch)


def straps_within(low, high, offset, pitch, pair_spacing, width):
    """Power straps (a VDD and a VSS strap every pitch) with centres in [low, high)."""
    count = 0
    for first in (offset, offset + width + pair_spacing):
        start = math.ceil((low - first) / pitch)
        stop = math.ceil((high - first) / pitch)
        count += max(0, stop - start)
    return count


# ----------------------------------------------------------------------
# Track count
# ----------------------------------------------------------------------

def regions(shape, pins, split, chi_span):
    """Each region with its direction, cross-section and the wires that pass
    its most loaded cut."""
    w = shape["slice_width"]
    h = shape["slice_height"]
    c = shape["channel"]
    b = shape["band"]
    W = shape["die_width"]
    H = shape["die_height"]
    north = round(pins["slice"] * split)
    east = pins["slice"] - north
    chi_west = w + c + (w - chi_span) / 2
    chi_east = chi_west + chi_span
    chi_past_corner = max(0.0, chi_east - W / 2) / chi_span
    chi_band = math.ceil(pins["chi"] * chi_past_corner)
    return [
        {"name": "channel u_slice0/u_slice1", "direction": "vertical",
         "span": (w, w + c), "length": h, "over_slice": False,
         "wires": 2 * east, "demand": "east pins of u_slice0 and u_slice1"},
        {"name": "channel u_slice1/u_slice2", "direction": "vertical",
         "span": (2 * w + c, 2 * w + 2 * c), "length": h, "over_slice": False,
         "wires": east, "demand": "west-facing pins of u_slice2"},
        {"name": "channel u_slice0/u_slice3", "direction": "horizontal",
         "span": (h, h + shape["north_channel"]), "length": w, "over_slice": False,
         "wires": north, "demand": "north pins of u_slice0"},
        {"name": "band at the inner corner", "direction": "horizontal",
         "span": (h, h + b), "length": W - W / 2, "over_slice": False,
         "wires": pins["slice"] + chi_band + pins["dma"],
         "demand": "u_slice2, CHI pins east of the corner (%d), dma" % chi_band},
        {"name": "north strip", "direction": "horizontal",
         "span": (2 * h + shape["north_channel"], H), "length": w, "over_slice": False,
         "wires": north + pins["cfg"], "demand": "north pins of u_slice3, cfg"},
        {"name": "CHI over u_slice1 (M7)", "direction": "vertical",
         "span": (chi_west, chi_east), "length": h, "over_slice": True,
         "wires": pins["chi"], "demand": "CHI port"},
    ]


def capacity(region, pitch, pdn):
    """Tracks per layer that run along the region, less power straps."""
    low, high = region["span"]
    width = high - low
    axis = "y" if region["direction"] == "horizontal" else "x"
    layers = HORIZONTAL if region["direction"] == "horizontal" else VERTICAL
    if region["over_slice"]:
        layers = ["M7"]
    tracks = {}
    for layer in layers:
        count = math.floor(width / pitch[layer][axis])
        if layer == "M2":
            # one track of the seven in a row lies on the rail
            count -= math.floor(width / 0.27)
        key = "pdn_%s_" % layer.lower()
        if key + "pitch" in pdn:
            straps = straps_within(low, high, pdn[key + "offset"], pdn[key + "pitch"],
                                   pdn[key + "spacing"], pdn[key + "width"])
            count -= straps * blocked_tracks(pdn[key + "width"], pitch[layer][axis])
        tracks[layer] = count
    return tracks


def count_tracks(shape, pins, split, chi_span, pitch, pdn):
    table = []
    for region in regions(shape, pins, split, chi_span):
        tracks = capacity(region, pitch, pdn)
        total = sum(tracks.values())
        region.update(tracks=tracks, total=total, share=region["wires"] / total)
        table.append(region)
    return table


# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# Each rail has bumps on a 50 um grid, VSS offset from VDD by half a pitch
# in both directions. A bump's pad of 25 um feeds the M9 straps of its net
# that run under it, at points 2.5 um apart along each strap.
BUMP_PITCH = 50.0
BUMP_PAD = 25.0
BUMP_STEP = 2.5
BUMP_ORIGIN = {"VDD": (25.0, 25.0), "VSS": (50.0, 50.0)}


def supply_straps(path, layer):
    """Straps of each supply net on a layer of a DEF: (net, x, y0, y1)."""
    with open(path) as source:
        text = source.read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    special = text[text.index("SPECIALNETS"):]
    straps = []
    for net in ("VDD", "VSS"):
        start = special.index("- %s " % net)
        body = special[start:special.index(";", start)]
        for x, y0, y1 in re.findall(
                r"%s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)" % layer, body):
            straps.append((net, int(x) / scale, int(y0) / scale, int(y1) / scale))
    return straps


def inside_l(shape, x0, y0, x1, y1):
    width, height = shape["die_width"], shape["die_height"]
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        return False
    return not (x1 > width / 2 and y1 > height / 2)


def bump_sources(shape, straps):
    sources = {"VDD": [], "VSS": []}
    half = BUMP_PAD / 2
    for net, (origin_x, origin_y) in BUMP_ORIGIN.items():
        x = origin_x
        while x + half <= shape["die_width"]:
            y = origin_y
            while y + half <= shape["die_height"]:
                if inside_l(shape, x - half, y - half, x + half, y + half):
                    for strap_net, strap_x, low, high in straps:
                        if strap_net != net or abs(strap_x - x) > half:
                            continue
                        point = max(low, y - half)
                        while point <= min(high, y + half) + 1e-6:
                            sources[net].append((strap_x, point))
                            point += BUMP_STEP
                y += BUMP_PITCH
            x += BUMP_PITCH
    return sources


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def print_text(shape, figures, table):
    print("slice std-cell area   %10.1f um2  (%s)" % (figures["cells"], figures["source"]))
    print("slice macro area      %10.1f um2" % figures["macros"])
    print("slice area target     %10.1f um2  at %.0f%%, growth %.2f" % (
        figures["target"], 100 * UTILIZATION, figures["growth"]))
    print("slice w x h           %10.3f x %.3f um  (%.1f um2, %s)" % (
        shape["slice_width"], shape["slice_height"], figures["area"], figures["frame"]))
    print("slice utilization     %10.1f %%  at synthesis, %.1f %% with growth" % (
        100 * figures["utilization"], 100 * figures["utilization"] * figures["growth"]))
    print("channel c             %10.3f um" % shape["channel"])
    print("band b                %10.3f um" % shape["band"])
    print("channel under u_slice3%10.3f um" % shape["north_channel"])
    print("north strip 2b - c    %10.3f um" % (2 * shape["band"] - shape["north_channel"]))
    print("die W x H             %10.3f x %.3f um  (L of %.0f um2)" % (
        shape["die_width"], shape["die_height"], 0.75 * shape["die_width"] * shape["die_height"]))
    print("slice pins            %10d  north %d, east %d" % (
        figures["pins"], figures["north"], figures["east"]))
    print()
    print("%-28s %-10s %8s %6s %6s %6s %6s %6s %7s" % (
        "region", "direction", "cut um", "L1", "L2", "L3", "tracks", "wires", "share"))
    for row in table:
        layers = ["%s %d" % item for item in row["tracks"].items()]
        layers += [""] * (3 - len(layers))
        low, high = row["span"]
        print("%-28s %-10s %8.2f %6s %6s %6s %6d %6d %6.1f%%" % (
            row["name"], row["direction"], high - low, *[l.split(" ")[-1] if l else "" for l in layers],
            row["total"], row["wires"], 100 * row["share"]))


def print_rst(table):
    head = ("Region", "Cut (um)", "Layers and tracks", "Tracks", "Wires", "Share")
    rows = []
    for row in table:
        low, high = row["span"]
        layers = ", ".join("%s %d" % item for item in row["tracks"].items())
        rows.append((row["name"], "%.2f" % (high - low), layers, str(row["total"]),
                     str(row["wires"]), "%.1f %%" % (100 * row["share"])))
    widths = [max(len(str(r[i])) for r in rows + [head]) for i in range(len(head))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(head, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def write_tcl(path, shape, split, chi_span):
    w = shape["slice_width"]
    h = shape["slice_height"]
    c = shape["channel"]
    values = [
        ("die_width", shape["die_width"]),
        ("die_height", shape["die_height"]),
        ("slice_width", w),
        ("slice_height", h),
        ("channel", c),
        ("north_channel", shape["north_channel"]),
        ("band", shape["band"]),
        ("slice_pin_north_share", split),
        ("chi_pin_span", chi_span),
    ]
    with open(path, "w") as tcl:
        tcl.write("# " + "-" * 70 + "\n")
        tcl.write("# %s\n" % os.path.basename(path))
        tcl.write("# Outline of the top, written by scripts/outline.py\n")
        tcl.write("# " + "-" * 70 + "\n\n")
        for name, value in values:
            tcl.write("set %-24s %s\n" % (name, ("%.4f" % value).rstrip("0").rstrip(".")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--band", type=float, default=24.0, help="least band height (um)")
    parser.add_argument("--split", type=float, default=0.70, help="share of slice pins on the north edge")
    parser.add_argument("--chi-span", type=float, default=150.0, help="CHI pin span below u_slice1 (um)")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "bpa_slice", "synth.v"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "top", "settings.tcl"))
    parser.add_argument("--slice-settings", default=os.path.join(ROOT, "flow", "slice", "settings.tcl"))
    parser.add_argument("--slice", help="slice floorplan DEF or LEF that fixes the frame")
    parser.add_argument("--plan", action="store_true", help="size the frame from the slice area alone")
    parser.add_argument("--tcl", help="write the outline as Tcl settings")
    parser.add_argument("--rst", action="store_true", help="print the track table as reStructuredText")
    args = parser.parse_args()

    macros = sum(count * math.prod(macro_size(name)) for name, count in SLICE_MACROS.items())
    cells = slice_cell_area(args.netlist)
    source = "synthesized slice"
    if cells is None:
        cells = (PLAN_SLICE_AREA - macros) * UTILIZATION
        source = "plan estimate of 16,100 um2"
    growth = float(read_setting(args.slice_settings, "routed_growth") or 1.0)
    target = macros + cells * growth / UTILIZATION

    slice_ports = port_bits(os.path.join(ROOT, "rtl", "slice", "bpa_slice.v"))
    top_ports = port_bits(os.path.join(ROOT, "rtl", "top", "bpa_top.v"))
    pins = {
        "slice": sum(slice_ports.values()),
        "chi": sum(v for k, v in top_ports.items() if k.startswith("chi_")),
        "dma": sum(v for k, v in top_ports.items() if k.startswith("dma_")),
        "cfg": sum(v for k, v in top_ports.items() if k.startswith("cfg_")),
    }
    pitch = track_pitches()
    pdn = pdn_settings(args.settings) if os.path.exists(args.settings) else {}

    # The slice flow fixes the frame once it has floorplanned the slice, and
    # the die is then only fitted around it. The band cannot be raised
    # without changing the slice's aspect, so the track count is a check.
    candidates = [args.slice] if args.slice else [SLICE_FLOORPLAN, SLICE_LEF]
    found = None if args.plan else slice_frame(candidates)
    if found:
        width, height, frame_source = found
        shape = outline_around(width, height, args.band)
        table = count_tracks(shape, pins, args.split, args.chi_span, pitch, pdn)
        for other in (SLICE_FLOORPLAN, SLICE_LEF):
            known = slice_frame([other]) if other != frame_source else None
            if known and (abs(known[0] - width) > 0.0005 or abs(known[1] - height) > 0.0005):
                print("warning: %s gives %.3f x %.3f um, %s gives %.3f x %.3f um" % (
                    os.path.relpath(other, ROOT), known[0], known[1],
                    os.path.relpath(frame_source, ROOT), width, height), file=sys.stderr)
        frame_source = "frame of " + os.path.relpath(frame_source, ROOT)
    else:
        # Raise the band by four rows until every region is within its share
        band = args.band
        while True:
            shape = outline(target, band)
            table = count_tracks(shape, pins, args.split, args.chi_span, pitch, pdn)
            if all(row["share"] <= TRACK_SHARE for row in table) or band > 60:
                break
            band += 1.08
        frame_source = "sized from the slice area"

    area = shape["slice_width"] * shape["slice_height"]
    figures = {
        "cells": cells, "source": source, "macros": macros, "target": target,
        "growth": growth, "frame": frame_source,
        "area": area, "utilization": cells / (area - macros),
        "pins": pins["slice"], "north": round(pins["slice"] * args.split),
        "east": pins["slice"] - round(pins["slice"] * args.split),
    }
    if args.rst:
        print_rst(table)
    else:
        print_text(shape, figures, table)
    if args.tcl:
        write_tcl(args.tcl, shape, args.split, args.chi_span)
    over = [row["name"] for row in table if row["share"] > TRACK_SHARE]
    if over:
        print("over %.0f%% of tracks: %s" % (100 * TRACK_SHARE, ", ".join(over)), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
