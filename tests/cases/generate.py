#!/usr/bin/env python3
"""Writes the testbench vectors under tests/cases/ from a rendered scene and model/dfu_model.py.

A drone at 30 m looks down at a ground plane with raised boxes. Four neighbor cameras see the
same scene: three from nearby positions with slightly different lenses, and one wide-angle
overview from 75 m, whose pixels each cover about 40 reference pixels, so its counts saturate.
Run from the repository root: python3 tests/cases/generate.py
"""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dfu_model  # noqa: E402

CASE_DIRECTORY = os.path.join(ROOT, "tests", "cases", "scene")
CORNER_DIRECTORY = os.path.join(ROOT, "tests", "cases", "corner")
MARK = "// made by tests/cases/generate.py"
UNITS_PER_METRE = 256
COEFFICIENT_MAX = (1 << 23) - 1

# reference tiles: (u0, v0, width, height); eight 28x28 for the workload, then a short and a single-pixel tile,
# and last (added in main) tile 0 over inverted neighbor data
REFERENCE_TILES = [(264 + 28 * column, 184 + 28 * row, 28, 28) for row in range(2) for column in range(4)]
REFERENCE_TILES += [(300, 300, 20, 6), (330, 320, 1, 1)]


def multiply(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(len(b))) for j in range(len(b[0]))] for i in range(len(a))]


def apply(matrix, vector):
    return [sum(matrix[i][k] * vector[k] for k in range(len(vector))) for i in range(len(matrix))]


def transpose(matrix):
    return [list(row) for row in zip(*matrix)]


def rotation(roll, pitch, yaw):
    """Camera rotation (world to camera) for a camera looking straight down, tilted by small angles."""
    nadir = [[1, 0, 0], [0, -1, 0], [0, 0, -1]]
    cr, sr = math.cos(roll), math.sin(roll)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cy, sy = math.cos(yaw), math.sin(yaw)
    about_x = [[1, 0, 0], [0, cp, -sp], [0, sp, cp]]
    about_y = [[cr, 0, sr], [0, 1, 0], [-sr, 0, cr]]
    about_z = [[cy, -sy, 0], [sy, cy, 0], [0, 0, 1]]
    return multiply(about_z, multiply(about_y, multiply(about_x, nadir)))


class Camera:
    def __init__(self, focal, centre_u, centre_v, position, angles):
        self.k = [[focal, 0, centre_u], [0, focal, centre_v], [0, 0, 1]]
        self.k_inverse = [[1 / focal, 0, -centre_u / focal], [0, 1 / focal, -centre_v / focal], [0, 0, 1]]
        self.r = rotation(*angles)
        self.position = position

    def ray(self, u, v):
        """World direction of pixel (u, v) scaled so that its camera z component is 1."""
        return apply(transpose(self.r), apply(self.k_inverse, [u, v, 1]))

    def project(self, point):
        camera = apply(self.r, [point[i] - self.position[i] for i in range(3)])
        return camera[0] / camera[2] * self.k[0][0] + self.k[0][2], camera[1] / camera[2] * self.k[1][1] + self.k[1][2]


class Scene:
    def __init__(self, boxes):
        self.boxes = boxes

    def cast(self, origin, direction):
        """Nearest hit along origin + t direction: (t, world normal); t is the camera depth."""
        best = (-origin[2] / direction[2], (0.0, 0.0, 1.0))
        for box in self.boxes:
            low = (box[0], box[2], 0.0)
            high = (box[1], box[3], box[4])
            entry, leave, normal = -math.inf, math.inf, None
            for axis in range(3):
                if abs(direction[axis]) < 1e-12:
                    if not low[axis] <= origin[axis] <= high[axis]:
                        entry = math.inf
                    continue
                near = (low[axis] - origin[axis]) / direction[axis]
                far = (high[axis] - origin[axis]) / direction[axis]
                sign = -1.0
                if near > far:
                    near, far = far, near
                    sign = 1.0
                if near > entry:
                    entry = near
                    normal = tuple(sign if index == axis else 0.0 for index in range(3))
                leave = min(leave, far)
            if normal is not None and entry <= leave and 0 < entry < best[0]:
                best = (entry, normal)
        return best


def quantize_rows(rows, offsets, output_scale):
    """24-bit coefficients with one right shift per row; every row keeps the same output scale.

    A row of whole numbers keeps shift 0, so that the low bits of its products reach the result.
    """
    coefficients = []
    shifts = []
    for row, offset in zip(rows, offsets):
        largest = max(abs(value) for value in row) * output_scale
        exact = all(float(value * output_scale).is_integer() for value in row)
        shift = 0
        while not exact and shift < 31 and round(largest * (1 << (shift + 1))) <= COEFFICIENT_MAX:
            shift += 1
        coefficients.append([round(value * output_scale * (1 << shift)) for value in row] + [round(offset * output_scale)])
        shifts.append(shift)
    return coefficients, shifts


def projection(camera):
    """Neighbor projection P (world point in 1/256 m to u d, v d, d), scaled down until the offsets fit."""
    rows = multiply(camera.k, camera.r)
    offsets = [-value * UNITS_PER_METRE for value in apply(rows, camera.position)]
    output_scale = 1.0
    while max(abs(round(value * output_scale)) for value in offsets) > COEFFICIENT_MAX:
        output_scale /= 2
    return quantize_rows(rows, offsets, output_scale)


def back_projection(reference, neighbor):
    """B maps (u_n d_n / 64, v_n d_n / 64, d_n) of a neighbor sample to (u_r z, v_r z, z) of the reference.

    The model forms the first two inputs from Q6 coordinates, hence the factor 64 in columns 0 and 1.
    Row 2 must give the depth itself, so the output scale is 1.
    """
    rotation_between = multiply(reference.r, transpose(neighbor.r))
    rows = multiply(reference.k, multiply(rotation_between, neighbor.k_inverse))
    rows = [[row[0] * 64, row[1] * 64, row[2]] for row in rows]
    baseline = [neighbor.position[i] - reference.position[i] for i in range(3)]
    offsets = [value * UNITS_PER_METRE for value in apply(multiply(reference.k, reference.r), baseline)]
    if max(abs(round(value)) for value in offsets) > COEFFICIENT_MAX:
        raise SystemExit("back projection offset does not fit 24 bits")
    return quantize_rows(rows, offsets, 1.0)


def world_matrix(camera):
    rows = multiply(transpose(camera.r), camera.k_inverse)
    offsets = [value * UNITS_PER_METRE for value in camera.position]
    return quantize_rows(rows, offsets, 1.0)


def quantize_normal(normal, scale, low, high, noise, generator):
    noisy = [value + generator.gauss(0, noise) for value in normal]
    length = math.sqrt(sum(value * value for value in noisy))
    return [max(low, min(high, round(value / length * scale))) for value in noisy]


def pack_shifts(shifts):
    return shifts[0] | (shifts[1] << 8) | (shifts[2] << 16)


def build_scene():
    reference = Camera(500.0, 320.0, 240.0, (0.0, 0.0, 30.0), (0.020, -0.035, 0.010))
    neighbors = [
        Camera(470.0, 318.0, 242.0, (1.05, 0.20, 30.4), (0.030, -0.020, 0.015)),
        Camera(460.0, 322.0, 238.0, (-0.85, 0.60, 29.6), (0.005, -0.050, -0.020)),
        Camera(480.0, 320.0, 240.0, (0.25, -1.10, 30.1), (0.040, -0.030, 0.030)),
        Camera(200.0, 320.0, 240.0, (2.00, -1.50, 75.0), (0.010, -0.015, 0.005)),
    ]

    # boxes placed by the ground points of reference pixels, so that depth edges cross the tiles
    def ground(u, v):
        direction = reference.ray(u, v)
        t = -reference.position[2] / direction[2]
        return [reference.position[i] + t * direction[i] for i in range(2)]

    boxes = []
    for u_low, v_low, u_high, v_high, height in ((270, 190, 290, 214, 3.0), (318, 180, 346, 200, 4.5),
                                                 (352, 222, 372, 250, 1.8), (296, 236, 326, 246, 2.5),
                                                 (286, 296, 304, 312, 3.5)):
        corner_a = ground(u_low, v_low)
        corner_b = ground(u_high, v_high)
        boxes.append((min(corner_a[0], corner_b[0]), max(corner_a[0], corner_b[0]),
                      min(corner_a[1], corner_b[1]), max(corner_a[1], corner_b[1]), height))
    return reference, neighbors, Scene(boxes)


def render_reference(reference, scene, generator):
    tiles = []
    for tag, (u0, v0, width, height) in enumerate(REFERENCE_TILES):
        pixels = []
        points = []
        for v in range(v0, v0 + height):
            for u in range(u0, u0 + width):
                direction = reference.ray(u, v)
                depth, normal = scene.cast(reference.position, direction)
                points.append([reference.position[i] + depth * direction[i] for i in range(3)])
                depth_units = max(1, min(0xFFFF, round(depth * UNITS_PER_METRE + generator.gauss(0, 0.6))))
                confidence = max(0, min(255, round(generator.gauss(150, 60))))
                # a few pixels without a stereo match
                if generator.random() < 0.01:
                    depth_units = 0
                    confidence = 0
                pixels.append({"u": u, "v": v, "depth": depth_units, "conf": confidence, "tag": tag,
                               "normal": quantize_normal(normal, 2047, -2048, 2047, 0.12, generator)})
        tiles.append({"tag": tag, "pixels": pixels, "points": points})
    return tiles


def render_neighbor(camera, scene, points, generator):
    """32x32 tile of the neighbor's depth map, placed so that the tile's ground points project near its centre."""
    projected = [camera.project([point[0], point[1], 0.0]) for point in points]
    centre_x = (min(p[0] for p in projected) + max(p[0] for p in projected)) / 2
    centre_y = (min(p[1] for p in projected) + max(p[1] for p in projected)) / 2
    origin_x = int(math.floor(centre_x)) - 15
    origin_y = int(math.floor(centre_y)) - 15
    words = []
    for y in range(32):
        row = []
        for x in range(32):
            direction = camera.ray(origin_x + x, origin_y + y)
            depth, normal = scene.cast(camera.position, direction)
            depth_units = max(1, min(0xFFFF, round(depth * UNITS_PER_METRE + generator.gauss(0, 0.6))))
            # holes in the neighbor's depth map
            if generator.random() < 0.004:
                depth_units = 0
            normal_bits = 0
            for axis, value in enumerate(quantize_normal(normal, 31, -32, 31, 0.08, generator)):
                normal_bits |= (value & 63) << (6 * axis)
            row.append(depth_units | (normal_bits << 16))
        words.append(row)
    return {"origin_x": origin_x, "origin_y": origin_y, "words": words}


def repeat_tile(config, source, neighbor_tiles, tag):
    """Pixels of a tile that every view accepts, each sent several times in a row, over the source tile's neighbor data.

    The chosen pixels match different neighbor pixels in every lane, so each lane's counts are the repeat counts.
    """
    repeats = [8, 9, 10, 11, 12, 13, 14, 16]
    chosen = []
    used = [set() for _ in range(4)]
    for pixel in source["pixels"]:
        point = dfu_model.point_unit(config, pixel)
        results = [dfu_model.lane_pixel(config["lanes"][lane], neighbor_tiles[(lane, source["tag"])], pixel, point)
                   for lane in range(4)]
        if not all(result["agree"] for result in results):
            continue
        if any(results[lane]["index"] in used[lane] for lane in range(4)):
            continue
        for lane in range(4):
            used[lane].add(results[lane]["index"])
        chosen.append(pixel)
        if len(chosen) == len(repeats):
            break
    if len(chosen) < len(repeats):
        raise SystemExit("too few pixels that every view accepts for the repeat tile")
    for lane in range(4):
        neighbor_tiles[(lane, tag)] = neighbor_tiles[(lane, source["tag"])]
    pixels = [dict(pixel, tag=tag) for pixel, count in zip(chosen, repeats) for _ in range(count)]
    return {"tag": tag, "pixels": pixels}


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


def configuration(reference, neighbors):
    m_ref, m_shift = world_matrix(reference)
    config = {"m_ref": [row[:3] for row in m_ref], "c_ref": [row[3] for row in m_ref], "m_shift": m_shift,
              "min_views": 2, "lanes": []}
    thresholds = [(80, 64, 41, 57000, 32), (80, 64, 41, 57000, 32), (96, 72, 45, 56000, 28), (120, 96, 52, 55000, 32)]
    for camera, (spread, reproj, rel_depth, cosine, conf) in zip(neighbors, thresholds):
        p, p_shift = projection(camera)
        b, b_shift = back_projection(reference, camera)
        config["lanes"].append({"p": p, "p_shift": p_shift, "b": b, "b_shift": b_shift, "spread": spread,
                                "reproj": reproj, "rel_depth": rel_depth, "cos": cosine, "conf": conf})
    return config


def register_writes(config):
    writes = [(0x004, config["min_views"])]
    for row in range(3):
        for column in range(3):
            writes.append((0x010 + 0x10 * row + 4 * column, signed_field(config["m_ref"][row][column], 24)))
        writes.append((0x01C + 0x10 * row, signed_field(config["c_ref"][row], 24)))
    writes.append((0x040, pack_shifts(config["m_shift"])))
    for lane, lane_config in enumerate(config["lanes"]):
        base = 0x100 * (lane + 1)
        for row in range(3):
            for column in range(4):
                writes.append((base + 4 * (4 * row + column), signed_field(lane_config["p"][row][column], 24)))
                writes.append((base + 0x30 + 4 * (4 * row + column), signed_field(lane_config["b"][row][column], 24)))
        writes.append((base + 0x60, pack_shifts(lane_config["p_shift"])))
        writes.append((base + 0x64, pack_shifts(lane_config["b_shift"])))
        writes.append((base + 0x68, lane_config["spread"]))
        writes.append((base + 0x6C, lane_config["reproj"]))
        writes.append((base + 0x70, lane_config["rel_depth"]))
        writes.append((base + 0x74, signed_field(lane_config["cos"], 20)))
        writes.append((base + 0x78, lane_config["conf"]))
    return writes


def reference_beat(pixel):
    data = pixel["depth"]
    for axis in range(3):
        data |= signed_field(pixel["normal"][axis], 12) << (16 + 12 * axis)
    data |= pixel["conf"] << 52
    return data | (pixel["u"] << 64) | (pixel["v"] << 76)


def fill_beats(tile):
    beats = []
    for beat in range(dfu_model.BEATS_PER_TILE):
        block_row = beat // 8
        block_column = beat % 8
        data = 0
        for word in range(8):
            x = 4 * block_column + word % 4
            y = 2 * block_row + word // 4
            data |= tile["words"][y][x] << (34 * word)
        beats.append(data)
    return beats


def statistics(config, reference_tiles, neighbor_tiles):
    """Counts of the cases the vectors cover, from the model's own functions."""
    outside = edge_column = nearest = agree = views = 0
    saturated = 0
    agree_histogram = [0] * 5
    for tile in reference_tiles:
        hits = {}
        for pixel in tile["pixels"]:
            point = dfu_model.point_unit(config, pixel)
            count = 0
            for lane in range(4):
                lane_config = config["lanes"][lane]
                neighbor = neighbor_tiles[(lane, tile["tag"])]
                views += 1
                projected = dfu_model.transform(lane_config["p"], lane_config["p_shift"], point)
                valid, u_n, v_n = dfu_model.divide(projected[0], projected[1], projected[2])
                x = (u_n >> 6) - neighbor["origin_x"]
                y = (v_n >> 6) - neighbor["origin_y"]
                if not valid or not (0 <= x <= 30 and 0 <= y <= 30):
                    outside += 1
                    continue
                if x in (0, 30) or y in (0, 30):
                    edge_column += 1
                depths = [neighbor["words"][y + dy][x + dx] & 0xFFFF for dy in (0, 1) for dx in (0, 1)]
                if min(depths) and max(depths) - min(depths) > lane_config["spread"]:
                    nearest += 1
                result = dfu_model.lane_pixel(lane_config, neighbor, pixel, point)
                if result["agree"]:
                    agree += 1
                    count += 1
                    key = (lane, result["index"])
                    hits[key] = hits.get(key, 0) + 1
            agree_histogram[count] += 1
        saturated += sum(1 for value in hits.values() if value > 15)
    print(f"views {views}: agree {agree}, outside the tile {outside}, on a tile edge row or column {edge_column}, "
          f"nearest sample across a depth edge {nearest}")
    print(f"pixels by agreeing views 0..4: {agree_histogram}; neighbor pixels past 15 increments: {saturated}")
    if saturated == 0 or outside == 0 or edge_column == 0 or nearest == 0 or agree_histogram[4] == 0:
        raise SystemExit("the scene does not cover saturation, tile edges, depth edges and full agreement")


# corner dataset: synthetic neighbor views that are affine images of the reference, with tiles spread over the
# whole 12-bit image so that every origin bit toggles, varied normals, and thresholds set on the error spread
# (a, b, c, e, du, dv): u_n = a u + b v + du, v_n = c u + e v + dv; lane 0's first row is
# whole in units of 1/32, so that its products are not shifted
CORNER_MAPS = [(33 / 32, 1 / 32, -0.05, 0.97, 17.0, 9.6), (0.95, -0.08, 0.07, 1.03, 41.7, -6.2),
               (1.01, 0.11, -0.09, 0.99, -8.4, 25.9), (0.97, -0.03, 0.04, 1.06, 3.1, -12.7)]
CORNER_ORIGINS = [(0x0A6, 0xF3A), (0xE59, 0x0C5), (0x5C3, 0x3A9), (0xA1C, 0xC56), (0x33A, 0x6E3), (0xCC5, 0x91C),
                  (0x6F0, 0x2F5), (0x90F, 0xD0A), (0x1E9, 0xA71), (0xE16, 0x58E), (0x858, 0x1E7), (0x7A7, 0xE18)]
CORNER_SIZE = 12

# world Z offset, so that Z crosses 2^17 in the data set and the transform's upper Booth digits turn negative
CORNER_HEIGHT = 120000


def corner_depth(u, v):
    step = 2500 if ((int(u) // 40) + (int(v) // 40)) % 3 == 0 else 0
    return 9000 + 1.3 * u + 0.8 * v + 700 * math.sin(u / 37 + v / 53) + step


def corner_normal(u, v):
    return [math.sin(u / 31 + 0.7 * math.sin(v / 17)), math.cos(v / 27 + u / 61), 0.3 + 0.7 * math.sin((u - v) / 45)]


def corner_inverse(lane_map, x, y):
    a, b, c, e, du, dv = lane_map
    determinant = a * e - b * c
    return (e * (x - du) - b * (y - dv)) / determinant, (-c * (x - du) + a * (y - dv)) / determinant


def corner_configuration():
    config = {"m_ref": [[1, 0, 0], [0, 1, 0], [0, 0, 1]], "c_ref": [0, 0, CORNER_HEIGHT], "m_shift": [5, 5, 0],
              "min_views": 2, "lanes": []}
    thresholds = [(400, 3, 1, 0.97, 30), (300, 2, 2, 0.95, 60), (600, 2, 1, 0.98, 45), (350, 2, 2, 0.96, 20)]
    for lane_map, (spread, reproj, rel_depth, cosine, conf) in zip(CORNER_MAPS, thresholds):
        a, b, c, e, du, dv = lane_map
        p, p_shift = quantize_rows([[32 * a, 32 * b, du], [32 * c, 32 * e, dv], [0, 0, 1]], [0, 0, 0], 1.0)
        # the projection takes the Z offset back out
        for row in range(3):
            p[row][3] = -((p[row][2] * CORNER_HEIGHT) >> p_shift[row])
        determinant = a * e - b * c
        inverse = [[e / determinant, -b / determinant], [-c / determinant, a / determinant]]
        # the divider truncates, so the back map is biased up to centre the reprojection error on the window
        rows = [[64 * inverse[row][0], 64 * inverse[row][1],
                 (reproj + 2) / 64 - (inverse[row][0] * du + inverse[row][1] * dv)] for row in range(2)]
        b_matrix, b_shift = quantize_rows(rows + [[0, 0, 1]], [0, 0, 0], 1.0)
        config["lanes"].append({"p": p, "p_shift": p_shift, "b": b_matrix, "b_shift": b_shift, "spread": spread,
                                "reproj": reproj, "rel_depth": rel_depth, "cos": round(cosine * 2047 * 31),
                                "conf": conf})
    return config


def corner_terms(config, tile, neighbor_tiles):
    """Per view: the vote's terms where the view reaches the vote, from the model with open thresholds."""
    terms = []
    for pixel in tile["pixels"]:
        point = dfu_model.point_unit(config, pixel)
        for lane in range(4):
            lane_config = config["lanes"][lane]
            neighbor = neighbor_tiles[(lane, tile["tag"])]
            open_config = dict(lane_config, reproj=4095, rel_depth=4095, cos=-(1 << 19), conf=0)
            result = dfu_model.lane_pixel(open_config, neighbor, pixel, point)
            if not result["agree"]:
                continue
            word = neighbor["words"][result["index"] // 32][result["index"] % 32]
            normal = [dfu_model.to_signed(word >> (16 + 6 * axis), 6) for axis in range(3)]
            terms.append({"lane": lane, "pixel": pixel, "normal": normal,
                          "u": result["u_r"] - (pixel["u"] << 6), "v": result["v_r"] - (pixel["v"] << 6),
                          "depth": result["z_r"] - pixel["depth"],
                          "tolerance": (pixel["depth"] * lane_config["rel_depth"]) >> 12})
    return terms


def corner_checks(config, lane, term):
    lane_config = config["lanes"][lane]
    dot = sum(term["pixel"]["normal"][axis] * term["normal"][axis] for axis in range(3))
    return {"u": abs(term["u"]) <= lane_config["reproj"], "v": abs(term["v"]) <= lane_config["reproj"],
            "depth": abs(term["depth"]) <= term["tolerance"], "normal": dot >= lane_config["cos"],
            "conf": term["pixel"]["conf"] >= lane_config["conf"]}


def corner_coverage(config, reference_tiles, neighbor_tiles):
    """Every window bound of every lane is met exactly and missed by one, with the other terms passing."""
    hits = {}
    for tile in reference_tiles:
        for term in corner_terms(config, tile, neighbor_tiles):
            lane = term["lane"]
            lane_config = config["lanes"][lane]
            checks = corner_checks(config, lane, term)
            dot = sum(term["pixel"]["normal"][axis] * term["normal"][axis] for axis in range(3))
            values = {"u": (term["u"], lane_config["reproj"]), "v": (term["v"], lane_config["reproj"]),
                      "depth": (term["depth"], term["tolerance"])}
            for name, (value, bound) in values.items():
                if all(checks[other] for other in checks if other != name):
                    for label, target in (("low", -bound), ("below low", -bound - 1), ("high", bound),
                                          ("above high", bound + 1)):
                        if value == target:
                            hits[(lane, name, label)] = hits.get((lane, name, label), 0) + 1
            if all(checks[other] for other in checks if other != "normal"):
                for label, target in (("at", lane_config["cos"]), ("below", lane_config["cos"] - 1)):
                    if dot == target:
                        hits[(lane, "normal", label)] = hits.get((lane, "normal", label), 0) + 1
    missing = []
    for lane in range(4):
        for name in ("u", "v", "depth"):
            for label in ("low", "below low", "high", "above high"):
                if (lane, name, label) not in hits:
                    missing.append(f"lane {lane} {name} {label}")
        for label in ("at", "below"):
            if (lane, "normal", label) not in hits:
                missing.append(f"lane {lane} normal {label}")
    return hits, missing


def corner_normal_probes(config, reference_tiles, neighbor_tiles, generator):
    """Sets some reference normals so that the dot product sits on COS or one below it; nothing else reads them."""
    for tile in reference_tiles:
        for term in corner_terms(config, tile, neighbor_tiles):
            if generator.random() > 0.08:
                continue
            lane_config = config["lanes"][term["lane"]]
            target = lane_config["cos"] - generator.randrange(2)
            sample = term["normal"]
            axis = max(range(3), key=lambda index: abs(sample[index]))
            normal = list(term["pixel"]["normal"])
            for attempt in range(64):
                rest = sum(normal[index] * sample[index] for index in range(3) if index != axis)
                if (target - rest) % sample[axis] == 0 and -2048 <= (target - rest) // sample[axis] <= 2047:
                    normal[axis] = (target - rest) // sample[axis]
                    term["pixel"]["normal"] = normal
                    break
                other = (axis + 1 + attempt % 2) % 3
                normal[other] = max(-2048, min(2047, normal[other] + 1))


def corner_coverage_of_origins(reference_tiles, neighbor_tiles):
    missing = []
    for lane in range(4):
        for parity in range(2):
            for field in ("origin_x", "origin_y"):
                values = [neighbor_tiles[(lane, tile["tag"])][field] for tile in reference_tiles
                          if tile["tag"] % 2 == parity]
                for bit in range(12):
                    if len({(value >> bit) & 1 for value in values}) < 2:
                        missing.append(f"lane {lane} buffer {parity} {field} bit {bit}")
    return missing


def corner_footprint(lane_map, u0, v0):
    a, b, c, e, du, dv = lane_map
    corners = [(u0 + du_, v0 + dv_) for du_ in (0, CORNER_SIZE - 1) for dv_ in (0, CORNER_SIZE - 1)]
    projected = [(a * u + b * v + du, c * u + e * v + dv) for u, v in corners]
    origin_x = int(math.floor((min(p[0] for p in projected) + max(p[0] for p in projected)) / 2)) - 15
    origin_y = int(math.floor((min(p[1] for p in projected) + max(p[1] for p in projected)) / 2)) - 15
    return origin_x, origin_y


def corner_positions(generator):
    """Tile positions, CORNER_ORIGINS or else random ones, drawn until every origin bit of every lane and buffer toggles."""
    positions = list(CORNER_ORIGINS)
    for attempt in range(2000):
        tiles = [{"tag": tag} for tag in range(len(positions))]
        neighbors = {}
        for tag, (u0, v0) in enumerate(positions):
            for lane, lane_map in enumerate(CORNER_MAPS):
                origin_x, origin_y = corner_footprint(lane_map, u0, v0)
                neighbors[(lane, tag)] = {"origin_x": origin_x, "origin_y": origin_y}
        inside = all(0 <= neighbor[field] <= 4064 for neighbor in neighbors.values() for field in neighbor)
        if inside and not corner_coverage_of_origins(tiles, neighbors):
            return positions
        positions = [(generator.randrange(40, 3800), generator.randrange(40, 3800)) for _ in CORNER_ORIGINS]
    raise SystemExit("no corner tile positions toggle every origin bit")


def build_corner():
    generator = random.Random(20240917)
    config = corner_configuration()
    reference_tiles = []
    neighbor_tiles = {}
    for tag, (u0, v0) in enumerate(corner_positions(generator)):
        pixels = []
        for v in range(v0, v0 + CORNER_SIZE):
            for u in range(u0, u0 + CORNER_SIZE):
                depth = max(1, round(corner_depth(u, v) + generator.gauss(0, 1.5)))
                confidence = max(0, min(255, round(generator.gauss(120, 70))))
                if generator.random() < 0.01:
                    depth = 0
                pixels.append({"u": u, "v": v, "depth": depth, "conf": confidence, "tag": tag,
                               "normal": quantize_normal(corner_normal(u, v), 2047, -2048, 2047, 0.05, generator)})
        reference_tiles.append({"tag": tag, "pixels": pixels})
        for lane, lane_map in enumerate(CORNER_MAPS):
            origin_x, origin_y = corner_footprint(lane_map, u0, v0)
            words = []
            for y in range(32):
                row = []
                for x in range(32):
                    u, v = corner_inverse(lane_map, origin_x + x + 0.5, origin_y + y + 0.5)
                    depth = max(1, min(0xFFFF, round(corner_depth(u, v) + generator.gauss(0, 1.5))))
                    if generator.random() < 0.004:
                        depth = 0
                    normal_bits = 0
                    for axis, value in enumerate(quantize_normal(corner_normal(u, v), 31, -32, 31, 0.05, generator)):
                        normal_bits |= (value & 63) << (6 * axis)
                    row.append(depth | (normal_bits << 16))
                words.append(row)
            neighbor_tiles[(lane, tag)] = {"origin_x": origin_x, "origin_y": origin_y, "words": words}

    corner_normal_probes(config, reference_tiles, neighbor_tiles, generator)
    hits, missing = corner_coverage(config, reference_tiles, neighbor_tiles)
    missing += corner_coverage_of_origins(reference_tiles, neighbor_tiles)
    for key in sorted(hits):
        print("corner", key, hits[key])
    if missing:
        raise SystemExit("the corner dataset misses: " + ", ".join(missing))
    return config, reference_tiles, neighbor_tiles


def write_hex(name, width_bits, values, directory=CASE_DIRECTORY):
    digits = (width_bits + 3) // 4
    with open(os.path.join(directory, name), "w") as handle:
        handle.write(MARK + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def scene_case(show_statistics=False):
    generator = random.Random(20240611)
    reference, neighbors, scene = build_scene()
    config = configuration(reference, neighbors)
    reference_tiles = render_reference(reference, scene, generator)
    neighbor_tiles = {}
    for tile in reference_tiles:
        for lane, camera in enumerate(neighbors):
            neighbor_tiles[(lane, tile["tag"])] = render_neighbor(camera, scene, tile["points"], generator)

    if show_statistics:
        statistics(config, reference_tiles, neighbor_tiles)

    # tile 0 again with every neighbor word inverted, so that one buffer holds complementary patterns in turn
    complement = len(reference_tiles)
    reference_tiles.append({"tag": complement, "pixels": [dict(pixel, tag=complement)
                                                          for pixel in reference_tiles[0]["pixels"]]})
    for lane in range(4):
        original = neighbor_tiles[(lane, 0)]
        neighbor_tiles[(lane, complement)] = {
            "origin_x": original["origin_x"], "origin_y": original["origin_y"],
            "words": [[word ^ ((1 << 34) - 1) for word in row] for row in original["words"]]}

    # then pixels of tile 0 repeated, so that counts stop between 8 and 15
    reference_tiles.append(repeat_tile(config, reference_tiles[0], neighbor_tiles, len(reference_tiles)))
    return config, reference_tiles, neighbor_tiles


def main():
    write_case(CASE_DIRECTORY, *scene_case(show_statistics=True))
    write_case(CORNER_DIRECTORY, *build_corner())


def write_case(directory, config, reference_tiles, neighbor_tiles, revision="base"):
    fused, visibility = dfu_model.run_tiles(config, reference_tiles, neighbor_tiles, revision)
    os.makedirs(directory, exist_ok=True)
    writes = register_writes(config)
    write_hex("config.hex", 44, [(address << 32) | data for address, data in writes], directory)

    # per tile: first pixel, pixel count, then each lane's origin as {y, x}
    table = []
    start = 0
    for tile in reference_tiles:
        entry = start | (len(tile["pixels"]) << 16)
        for lane in range(4):
            neighbor = neighbor_tiles[(lane, tile["tag"])]
            entry |= (neighbor["origin_x"] | (neighbor["origin_y"] << 12)) << (32 + 24 * lane)
        table.append(entry)
        start += len(tile["pixels"])
    write_hex("tiles.hex", 128, table, directory)
    write_hex("meta.hex", 32, [len(writes), len(reference_tiles), start, config["min_views"]], directory)

    write_hex("ref.hex", 88, [reference_beat(pixel) for tile in reference_tiles for pixel in tile["pixels"]],
              directory)
    fill = []
    for tile in reference_tiles:
        for lane in range(4):
            fill.extend(fill_beats(neighbor_tiles[(lane, tile["tag"])]))
    write_hex("fill.hex", 272, fill, directory)
    write_hex("fused.hex", 128, [record for record, _ in fused], directory)
    write_hex("vis.hex", 64, [data for data, _, _ in visibility], directory)
    print(f"{len(reference_tiles)} tiles, {start} pixels, {len(writes)} register writes, written to {directory}")
    return fused

if __name__ == "__main__":
    main()
