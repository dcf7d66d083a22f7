#!/usr/bin/env python3
"""Writes the eco revision's vectors under tests/cases/, on the inputs of generate.py.

scene_eco is the scene with the outputs of the eco edge guard. corner_eco is the corner data set, with
each lane's SPREAD at a value that would change a guard that read it, followed by four tiles whose
neighborhoods are set around the eco threshold. Run from the repository root after generate.py:
python3 tests/cases/generate_eco.py
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate  # noqa: E402
from generate import dfu_model  # noqa: E402

CASES = os.path.join(generate.ROOT, "tests", "cases")
generate.MARK = "// made by tests/cases/generate_eco.py"
INPUT_FILES = ["config.hex", "meta.hex", "tiles.hex", "ref.hex", "fill.hex"]
DEPTH_MAX = 0xFFFF

# SPREAD of lanes 0 to 3 in corner_eco: nearest sample on every spread, never, on nearly every spread, and mid-range
ECO_SPREAD = [0, DEPTH_MAX, 1, 0x7FFF]

# crafted tiles: first reference pixel, a 9x9 grid of pixels 3 apart, so that no two neighborhoods of a lane overlap
CRAFTED_ORIGINS = [(610, 1430), (2210, 860), (1530, 2990), (3330, 1790)]
CRAFTED_STEP = 3
CRAFTED_SIZE = 9
NORMAL = (0.12, -0.21, 0.97)

# near the middle of the interpolated depths whose largest sample is at full scale and whose spread is near the threshold
FULL_SCALE_MIDDLE = 61900


def write_case(directory, config, reference_tiles, neighbor_tiles, revision):
    fused = generate.write_case(directory, config, reference_tiles, neighbor_tiles, revision)
    base_fused, _ = dfu_model.run_tiles(config, reference_tiles, neighbor_tiles)
    differ = sum(1 for (eco, _), (base, _) in zip(fused, base_fused) if eco != base)
    print(f"{differ} records differ from the base revision's")
    if differ == 0:
        raise SystemExit(f"{directory} does not tell the revisions apart")


# crafted neighborhoods

def weights(fraction_x, fraction_y):
    return [(64 - fraction_x) * (64 - fraction_y), fraction_x * (64 - fraction_y),
            (64 - fraction_x) * fraction_y, fraction_x * fraction_y]


def interpolate(samples, fraction_x, fraction_y):
    return (sum(w * s for w, s in zip(weights(fraction_x, fraction_y), samples)) + 2048) >> 12


def depth_passes(lane_config, depth_n, depth):
    return (abs(depth_n - depth) << 12) <= depth * lane_config["rel_depth"]


def near_threshold(lane_config, view, depth, offset, generator, top=None):
    """Samples whose spread is the smallest sample >> 3 plus offset, interpolating to within the vote of depth.

    With top set, the largest sample is top, so the smallest follows from the offset alone.
    """
    fraction_x, fraction_y = view["fx"], view["fy"]
    weight = weights(fraction_x, fraction_y)
    for _ in range(300):
        low_corner, high_corner = generator.sample(range(4), 2)
        others = [corner for corner in range(4) if corner not in (low_corner, high_corner)]
        if top is None:
            share = generator.random()
            fixed = (weight[high_corner] + share * sum(weight[corner] for corner in others)) / 4096
            estimate = int((depth - fixed * offset) / (1 + fixed / 8))
            candidates = range(max(1, estimate - 6), estimate + 7)
        else:
            candidates = [lowest for lowest in range(top - (top >> 3) - 2, top + 1)
                          if top - lowest == (lowest >> 3) + offset]
        for lowest in candidates:
            spread = (lowest >> 3) + offset
            if spread < 0 or lowest + spread > DEPTH_MAX:
                continue
            if top is not None:
                free = sum(weight[corner] for corner in others)
                if free == 0:
                    break
                share = ((depth - lowest) * 4096 / spread - weight[high_corner]) / free
                if not 0 <= share <= 1:
                    break
            for step in (0, 1, -1, 2, -2):
                samples = [lowest + min(spread, max(0, round(share * spread) + step))] * 4
                samples[low_corner] = lowest
                samples[high_corner] = lowest + spread
                if depth_passes(lane_config, interpolate(samples, fraction_x, fraction_y), depth):
                    return samples
    return None


def across_edge(view, depth, generator):
    """The nearest sample at depth and another far from it, so that the spread passes the eco threshold."""
    nearest = 2 * (1 if view["fy"] >= 32 else 0) + (1 if view["fx"] >= 32 else 0)
    far = generator.choice([corner for corner in range(4) if corner != nearest])
    samples = [depth] * 4
    if depth + (depth >> 3) + 1 <= DEPTH_MAX and generator.random() < 0.6:
        samples[far] = generator.randrange(depth + (depth >> 3) + 1, min(DEPTH_MAX, 3 * depth) + 1)
    else:
        samples[far] = generator.randrange(1, max(2, (8 * depth) // 9))
    for corner in range(4):
        if corner not in (nearest, far):
            samples[corner] = generator.randrange(min(depth, samples[far]), max(depth, samples[far]) + 1)
    return samples


def project(lane_config, neighbor, point):
    projected = dfu_model.transform(lane_config["p"], lane_config["p_shift"], point)
    valid, u_n, v_n = dfu_model.divide(projected[0], projected[1], projected[2])
    if not valid:
        return None
    return {"x": (u_n >> 6) - neighbor["origin_x"], "y": (v_n >> 6) - neighbor["origin_y"],
            "fx": u_n & 63, "fy": v_n & 63}


def crafted_tile(config, tag, origin, kind, generator):
    """kind: threshold, zero_and_full, all_edges or mixed. Returns the reference tile and its four neighbor tiles."""
    u0, v0 = origin
    pixels = []
    for row in range(CRAFTED_SIZE):
        for column in range(CRAFTED_SIZE):
            if kind == "zero_and_full" and row == 0:
                depth = DEPTH_MAX
            elif kind == "zero_and_full" and row < 3:
                depth = FULL_SCALE_MIDDLE + generator.randrange(-400, 400)
            else:
                depth = generator.randrange(8192, 58000)
            pixels.append({"u": u0 + CRAFTED_STEP * column, "v": v0 + CRAFTED_STEP * row, "depth": depth,
                           "conf": generator.randrange(100, 256), "tag": tag,
                           "normal": generate.quantize_normal(NORMAL, 2047, -2048, 2047, 0.02, generator)})
    normal_bits = 0
    for axis, value in enumerate(generate.quantize_normal(NORMAL, 31, -32, 31, 0.0, generator)):
        normal_bits |= (value & 63) << (6 * axis)

    neighbors = {}
    for lane in range(4):
        lane_config = config["lanes"][lane]
        points = [dfu_model.point_unit(config, pixel) for pixel in pixels]
        placed = {"origin_x": 0, "origin_y": 0}
        views = [project(lane_config, placed, point) for point in points]
        neighbor = {"origin_x": min(view["x"] for view in views), "origin_y": min(view["y"] for view in views)}
        words = [[generator.randrange(20000, 40000) | (normal_bits << 16) for _ in range(32)] for _ in range(32)]
        taken = set()
        for position, (pixel, point) in enumerate(zip(pixels, points)):
            view = project(lane_config, neighbor, point)
            cells = [(view["y"] + dy, view["x"] + dx) for dy in (0, 1) for dx in (0, 1)]
            if not (0 <= view["x"] <= 30 and 0 <= view["y"] <= 30) or taken & set(cells):
                continue
            taken |= set(cells)
            depth = pixel["depth"]
            if kind == "zero_and_full":
                row = position // CRAFTED_SIZE
                if row == 0:
                    samples = [DEPTH_MAX] * 4
                elif row < 3:
                    samples = near_threshold(lane_config, view, depth, (-1, 0, 1)[position % 3], generator,
                                             top=DEPTH_MAX)
                elif row < 6:
                    samples = [depth] * 4
                    for corner in generator.sample(range(4), 1 + position % 4):
                        samples[corner] = 0
                else:
                    samples = near_threshold(lane_config, view, depth, generator.randrange(-1, 2), generator)
            elif kind == "all_edges":
                samples = across_edge(view, depth, generator)
            elif kind == "threshold":
                samples = near_threshold(lane_config, view, depth, (-1, 0, 1)[(position + lane) % 3], generator)
            else:
                choice = generator.randrange(5)
                if choice == 4:
                    samples = across_edge(view, depth, generator)
                else:
                    samples = near_threshold(lane_config, view, depth, choice - 2, generator)
            if samples is None:
                continue
            for (y, x), sample in zip(cells, samples):
                words[y][x] = sample | (normal_bits << 16)
        neighbor["words"] = words
        neighbors[lane] = neighbor
    return {"tag": tag, "pixels": pixels}, neighbors


def classify(config, reference_tiles, neighbor_tiles):
    """Counts, per lane, the views at each case of the eco guard that the vote can show."""
    counts = {}
    every_view_across = []

    def count(lane, name):
        counts[(lane, name)] = counts.get((lane, name), 0) + 1

    for tile in reference_tiles:
        across_all = True
        for pixel in tile["pixels"]:
            point = dfu_model.point_unit(config, pixel)
            for lane in range(4):
                lane_config = config["lanes"][lane]
                neighbor = neighbor_tiles[(lane, tile["tag"])]
                view = project(lane_config, neighbor, point)
                if view is None or not (0 <= view["x"] <= 30 and 0 <= view["y"] <= 30):
                    across_all = False
                    continue
                depths = [neighbor["words"][view["y"] + dy][view["x"] + dx] & 0xFFFF for dy in (0, 1) for dx in (0, 1)]
                lowest = min(depths)
                spread = max(depths) - lowest
                eco = dfu_model.lane_pixel(lane_config, neighbor, pixel, point, "eco")["agree"]
                base = dfu_model.lane_pixel(lane_config, neighbor, pixel, point)["agree"]
                interpolating = dfu_model.lane_pixel(dict(lane_config, spread=DEPTH_MAX), neighbor, pixel, point)["agree"]
                nearest = dfu_model.lane_pixel(dict(lane_config, spread=0), neighbor, pixel, point)["agree"]
                if lowest == 0:
                    count(lane, "smallest sample 0")
                    across_all = False
                    continue
                if spread <= lowest >> 3:
                    across_all = False
                if lowest == DEPTH_MAX and eco:
                    count(lane, "smallest sample at full scale")
                if max(depths) == DEPTH_MAX and spread == lowest >> 3 and eco:
                    count(lane, "largest sample at full scale, spread at the threshold")
                if spread == lowest >> 3 and eco:
                    count(lane, "spread at the threshold")
                if spread == (lowest >> 3) - 1 and eco:
                    count(lane, "spread one below")
                if spread == (lowest >> 3) + 1 and interpolating:
                    count(lane, "spread one above")
                if spread > lowest >> 3 and nearest:
                    count(lane, "across an edge, the nearest sample votes")
                if eco != base:
                    count(lane, "SPREAD would change the vote")
        every_view_across.append(across_all)
    return counts, every_view_across


def corner_case():
    config, reference_tiles, neighbor_tiles = generate.build_corner()
    for lane, spread in enumerate(ECO_SPREAD):
        config["lanes"][lane]["spread"] = spread
    generator = random.Random(20250301)
    for kind, origin in zip(("threshold", "zero_and_full", "all_edges", "mixed"), CRAFTED_ORIGINS):
        tile, neighbors = crafted_tile(config, len(reference_tiles), origin, kind, generator)
        for lane in range(4):
            neighbor_tiles[(lane, tile["tag"])] = neighbors[lane]
        reference_tiles.append(tile)

    counts, every_view_across = classify(config, reference_tiles, neighbor_tiles)
    for key in sorted(counts):
        print("corner_eco lane", key[0], key[1], counts[key])
    missing = [f"lane {lane} {name}" for lane in range(4)
               for name in ("smallest sample 0", "smallest sample at full scale",
                            "largest sample at full scale, spread at the threshold", "spread at the threshold",
                            "spread one below", "spread one above", "across an edge, the nearest sample votes",
                            "SPREAD would change the vote")
               if counts.get((lane, name), 0) == 0]
    if not any(every_view_across):
        missing.append("a tile where every view is across an edge")
    if missing:
        raise SystemExit("corner_eco misses: " + ", ".join(missing))
    return config, reference_tiles, neighbor_tiles


def main():
    scene_directory = os.path.join(CASES, "scene_eco")
    write_case(scene_directory, *generate.scene_case(), "eco")
    for name in INPUT_FILES:
        with open(os.path.join(scene_directory, name)) as eco, open(os.path.join(CASES, "scene", name)) as base:
            if eco.readlines()[1:] != base.readlines()[1:]:
                raise SystemExit(f"scene_eco/{name} differs from scene/{name}: generate.py has changed its scene")
    write_case(os.path.join(CASES, "corner_eco"), *corner_case(), "eco")


if __name__ == "__main__":
    main()
