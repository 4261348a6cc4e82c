#!/usr/bin/env python3
# Static IR-drop maps

import argparse
import csv
import glob
import gzip
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import tomllib
import zlib

try:
    import numpy
    import klayout.db as kdb
except ImportError as error:
    sys.exit(f"IR MAPS FAIL: {error.name} is missing; run with $PYTHON_EXE, which has numpy and klayout")

RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")
MAP_WIDTH = 640
LINE_HEIGHT = 17
TEXT_PIXEL_NM = 50
BACKGROUND = (24, 24, 28)
NO_NODE = (64, 64, 70)
OVER_LIMIT = (255, 255, 255)
RAMP = [(0.00, (20, 30, 120)), (0.25, (30, 110, 220)), (0.50, (40, 190, 90)),
        (0.75, (240, 210, 40)), (1.00, (220, 40, 30))]


class MapError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise MapError(f"{path} is empty")
    xs, ys, volts, names = [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [field.strip() for field in next(reader, [])]
        if any(column not in header for column in COLUMNS):
            raise MapError(f"{path}: the header {header} lacks one of {list(COLUMNS)}")
        index = [header.index(column) for column in COLUMNS]
        for line, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                name = row[index[0]].replace("\\", "")
                x, y, volt = (float(row[position]) for position in index[1:])
            except (IndexError, ValueError):
                raise MapError(f"{path} line {line}: cannot read {','.join(row)!r}") from None
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise MapError(f"{path} line {line}: a value is not finite")
            names.append(name)
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise MapError(f"{path} holds a header and no node")
    return numpy.array(xs), numpy.array(ys), numpy.array(volts), names


def die_outline(folder, xs, ys):
    definition = os.path.join(folder, "layout", "final.def")
    if os.path.isfile(definition):
        with open(definition) as stream:
            head = stream.read(1 << 16)
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
        area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
        if units and area:
            return [int(value) / int(units[1]) for value in area.groups()], "die"
    return [xs.min(), ys.min(), xs.max(), ys.max()], "extent of the nodes"


def supply_volts():
    pattern = os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz")
    files = sorted(glob.glob(pattern))
    if not files:
        raise MapError(f"no typical Liberty at {pattern}, so the supply is not known")
    with gzip.open(files[0], "rt") as stream:
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", stream.read(1 << 14))
    if not match:
        raise MapError(f"{files[0]} states no nom_voltage")
    return float(match[1])


def drop_limit_pct(level):
    path = f"signoff/{level}.limits.toml"
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    try:
        return float(limits["limits"]["ir_drop_pct"])
    except KeyError:
        raise MapError(f"{path} has no limits.ir_drop_pct") from None


def git(*words, binary=False):
    result = subprocess.run(["git", *words], capture_output=True, text=not binary, check=True)
    return result.stdout


# Find the commit whose tracked files match the run's recorded input hashes.
# Later commits often leave those files alone, so only commits made before the
# run started count. signoff creates .signoff in the run folder as it starts.
def run_commit(report, folder):
    if report.get("commit"):
        return str(report["commit"])[:10]
    tracked = set(git("ls-files").split("\n"))
    inputs = {path: digest for path, digest in report.get("inputs", {}).items() if path in tracked}
    if not inputs:
        raise MapError("the run's report.json lists no input that git tracks, so its commit is not known")
    marker = os.path.join(folder, ".signoff")
    started = os.path.getmtime(marker if os.path.isfile(marker) else os.path.join(folder, "report.json"))
    blob_digests = {}
    for commit in git("rev-list", "--max-count=200", f"--before=@{int(started)}", "HEAD").split():
        listing = git("ls-tree", "-r", commit, "--", *inputs)
        blobs = dict(reversed(re.match(r"\S+ blob (\S+)\t(.*)", line).groups()) for line in listing.splitlines())
        matched = True
        for path, digest in inputs.items():
            if path not in blobs:
                matched = False
                break
            blob = blobs[path]
            if blob not in blob_digests:
                blob_digests[blob] = hashlib.sha256(git("cat-file", "blob", blob, binary=True)).hexdigest()
            if blob_digests[blob] != digest:
                matched = False
                break
        if matched:
            return commit[:10]
    return "none of 200 before the run (uncommitted inputs)"


def colour_of(fractions):
    stops = numpy.array([stop for stop, _ in RAMP])
    colours = numpy.array([colour for _, colour in RAMP], dtype=float)
    clipped = numpy.clip(fractions, 0.0, 1.0)
    channels = [numpy.interp(clipped, stops, colours[:, channel]) for channel in range(3)]
    image = numpy.stack(channels, axis=-1).astype(numpy.uint8)
    image[fractions > 1.0] = OVER_LIMIT
    return image


def text_width(text):
    box = kdb.TextGenerator.default_generator().text(text, 0.001, 1.0).bbox()
    return box.width() // TEXT_PIXEL_NM + 1


def draw_text(image, text, left, top, colour=(230, 230, 230)):
    region = kdb.TextGenerator.default_generator().text(text, 0.001, 1.0)
    if region.is_empty():
        return
    box = region.bbox()
    columns = box.width() // TEXT_PIXEL_NM + 1
    rows = box.height() // TEXT_PIXEL_NM + 1
    cover = numpy.array(region.rasterize(kdb.Point(box.left, box.bottom), kdb.Vector(TEXT_PIXEL_NM, TEXT_PIXEL_NM),
                                         columns, rows), dtype=float) / TEXT_PIXEL_NM ** 2
    cover = numpy.flipud(cover)[:, :, None]
    height = min(rows, image.shape[0] - top)
    width = min(columns, image.shape[1] - left)
    patch = image[top:top + height, left:left + width].astype(float)
    blended = patch * (1 - cover[:height, :width]) + numpy.array(colour) * cover[:height, :width]
    image[top:top + height, left:left + width] = blended.astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def draw_map(folder, level, run_name, rail, commit, supply, limit_pct, picture):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    xs, ys, volts, names = read_voltages(path)
    drops = supply - volts if rail == "VDD" else volts
    worst = int(numpy.argmax(drops))
    outline, outline_source = die_outline(folder, xs, ys)
    left, bottom, right, top = outline
    print(f"ir_map: {level} {rail}: {len(volts)} nodes from {path}, worst {1e3 * drops[worst]:.3f} mV "
          f"at {names[worst]} ({xs[worst]:g}, {ys[worst]:g})")

    # Bin the nodes, keeping the worst drop of each bin
    width_um, height_um = max(right - left, 1e-3), max(top - bottom, 1e-3)
    scale = MAP_WIDTH / width_um
    map_height = max(1, int(round(height_um * scale)))
    bin_pixels = 4
    columns, rows = MAP_WIDTH // bin_pixels, max(1, map_height // bin_pixels)
    column = numpy.clip(((xs - left) / width_um * columns).astype(int), 0, columns - 1)
    row = numpy.clip(((top - ys) / height_um * rows).astype(int), 0, rows - 1)
    worst_bins = numpy.full((rows, columns), -numpy.inf)
    numpy.maximum.at(worst_bins, (row, column), drops)
    limit_volts = supply * limit_pct / 100
    tiles = colour_of(worst_bins / limit_volts)
    tiles[numpy.isneginf(worst_bins)] = NO_NODE
    tiles = numpy.repeat(numpy.repeat(tiles, bin_pixels, axis=0), bin_pixels, axis=1)

    lines = [
        f"{level} {rail} static drop at workload power",
        f"sign-off run {run_name}, commit {commit}",
        f"worst {drops[worst]:.5f} V ({100 * drops[worst] / supply:.3f} percent of {supply:g} V) "
        f"at ({xs[worst]:.2f}, {ys[worst]:.2f}) um",
        f"{len(volts)} nodes, {width_um:.1f} x {height_um:.1f} um ({outline_source})",
    ]
    scale_text = f"{limit_volts:.4f} V, the level's share of {limit_pct:g} percent"
    legend = "white over the share, grey no node, cross worst node"

    # Lay out the header, map and scale
    header = len(lines) * LINE_HEIGHT + 8
    footer = 3 * LINE_HEIGHT + 12
    margin = 10
    width = max([tiles.shape[1]] + [text_width(text) for text in lines + [legend]]) + 2 * margin
    image = numpy.zeros((header + tiles.shape[0] + footer, width, 3), dtype=numpy.uint8)
    image[:] = BACKGROUND
    image[header:header + tiles.shape[0], margin:margin + tiles.shape[1]] = tiles

    # Mark the worst node
    mark_x = margin + int(column[worst] * bin_pixels + bin_pixels // 2)
    mark_y = header + int(row[worst] * bin_pixels + bin_pixels // 2)
    for offset in range(-6, 7):
        for x, y in ((mark_x + offset, mark_y), (mark_x, mark_y + offset)):
            if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
                image[y, x] = (255, 0, 255)

    for index, text in enumerate(lines):
        draw_text(image, text, margin, 4 + index * LINE_HEIGHT)

    # Draw the colour scale up to the level's share of the drop
    bar_top = header + tiles.shape[0] + 8
    bar = colour_of(numpy.linspace(0.0, 1.0, tiles.shape[1]))[None, :, :]
    image[bar_top:bar_top + LINE_HEIGHT - 4, margin:margin + tiles.shape[1]] = bar
    draw_text(image, "0 V", margin, bar_top + LINE_HEIGHT)
    draw_text(image, scale_text, margin + tiles.shape[1] - text_width(scale_text), bar_top + LINE_HEIGHT)
    draw_text(image, legend, margin, bar_top + 2 * LINE_HEIGHT)

    write_png(picture, image)
    print(f"ir_map: wrote {picture}")


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR-drop maps of a sign-off run's ir folder.")
    parser.add_argument("runs", nargs="*", default=["build/signoff/xbar_master", "build/signoff/basanite_xbar"],
                        help="signoff --out folders, one a level")
    parser.add_argument("--pictures", default="build/checks/ir", help="folder for the PNG files")
    args = parser.parse_args()
    os.makedirs(args.pictures, exist_ok=True)

    failures = []
    drawn = 0
    try:
        supply = supply_volts()
    except MapError as error:
        sys.exit(f"IR MAPS FAIL: {error}")
    for folder in args.runs:
        folder = folder.rstrip("/")
        report_path = os.path.join(folder, "report.json")
        try:
            if not os.path.isfile(report_path):
                raise MapError(f"{report_path} is missing, so the run is not known")
            with open(report_path) as stream:
                report = json.load(stream)
            level = report.get("top") or report.get("name")
            if not level:
                raise MapError(f"{report_path} names no level")
            run_name = report.get("name") or level
            limit_pct = drop_limit_pct(level)
        except (MapError, OSError, ValueError) as error:
            failures.append(str(error))
            print(f"ir_map: FAIL {error}")
            continue

        # Draw the maps even when the commit is not known, and fail after
        try:
            commit = run_commit(report, folder)
        except (MapError, OSError, subprocess.CalledProcessError) as error:
            failures.append(str(error))
            print(f"ir_map: FAIL {error}")
            commit = "not known"
        print(f"ir_map: {folder} is a run of {level} at commit {commit}")
        for rail in RAILS:
            try:
                draw_map(folder, level, run_name, rail, commit, supply, limit_pct,
                         os.path.join(args.pictures, f"{level}_{rail}_ir.png"))
                drawn += 1
            except (MapError, OSError) as error:
                failures.append(str(error))
                print(f"ir_map: FAIL {error}")

    if failures:
        print(f"IR MAPS FAIL: {len(failures)} problems, {drawn} of {len(args.runs) * len(RAILS)} maps drawn")
        sys.exit(1)
    print(f"IR MAPS DONE: {drawn} maps in {args.pictures}")


if __name__ == "__main__":
    main()
