"""Bit-exact reference model of Bundaberg-DFU.

Integer arithmetic only. Right shifts of signed values round toward minus infinity
(arithmetic shift), as in the RTL.
"""

RECIPROCAL_OF_COUNT = [65536, 32768, 21845, 16384, 13107]
TILE_SIZE = 32
BEATS_PER_TILE = 128


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def transform(matrix, shifts, vector):
    """3x4 matrix (offset in column 3) on a 3-vector; each row has its own right shift."""
    rows = []
    for row in range(3):
        total = 0
        for column in range(3):
            total += matrix[row][column] * vector[column]
        rows.append(saturate((total >> shifts[row]) + matrix[row][3], 32))
    return rows


def divide(numerator0, numerator1, denominator):
    """Both quotients numerator/denominator in Q6, from one reciprocal of the denominator."""
    if denominator <= 0:
        return False, 0, 0
    leading_zeros = 32 - denominator.bit_length()
    mantissa = ((denominator << leading_zeros) & 0xFFFFFFFF) >> 16
    reciprocal = (1 << 31) // mantissa
    shift = 41 - leading_zeros
    quotient0 = saturate((numerator0 * reciprocal) >> shift, 20)
    quotient1 = saturate((numerator1 * reciprocal) >> shift, 20)
    return True, quotient0, quotient1


def world_point(config, u_q6, v_q6, depth):
    """World point from a Q6 pixel position and a depth, used by the point unit and by fusion.

    The ray M (u, v, 1) is formed first and then scaled by the depth, so the point unit, whose
    position is a whole pixel, needs only narrow products.
    """
    point = []
    for row in range(3):
        coefficients = config["m_ref"][row]
        ray = coefficients[0] * u_q6 + coefficients[1] * v_q6 + (coefficients[2] << 6)
        total = (ray * depth) >> (config["m_shift"][row] + 6)
        point.append(saturate(total + config["c_ref"][row], 24))
    return point


def point_unit(config, pixel):
    return world_point(config, pixel["u"] << 6, pixel["v"] << 6, pixel["depth"])


def edge_guard(lane_config, depths, fraction_x, fraction_y, revision):
    """Returns (usable, depth). depths are ordered s00, s10, s01, s11 (x first)."""
    spread = max(depths) - min(depths)
    near_x = 1 if fraction_x >= 32 else 0
    near_y = 1 if fraction_y >= 32 else 0
    nearest = depths[near_y * 2 + near_x]
    if revision == "eco":
        threshold = min(depths) >> 3
        if spread > threshold:
            return False, 0
    elif spread > lane_config["spread"]:
        return True, nearest
    top = depths[0] * (64 - fraction_x) + depths[1] * fraction_x
    bottom = depths[2] * (64 - fraction_x) + depths[3] * fraction_x
    return True, (top * (64 - fraction_y) + bottom * fraction_y + 2048) >> 12


def lane_pixel(lane_config, tile, pixel, point, revision="base"):
    """One view lane on one pixel. tile: dict with origin_x, origin_y, words[y][x] (34-bit).

    Returns a dict; u_r, v_r, z_r and index are meaningful only where agree is set.
    """
    result = {"agree": 0, "u_r": 0, "v_r": 0, "z_r": 0, "index": 0}
    projected = transform(lane_config["p"], lane_config["p_shift"], point)
    valid, u_n, v_n = divide(projected[0], projected[1], projected[2])
    if not valid:
        return result

    x = (u_n >> 6) - tile["origin_x"]
    y = (v_n >> 6) - tile["origin_y"]
    fraction_x = u_n & 63
    fraction_y = v_n & 63
    if not (0 <= x <= TILE_SIZE - 2 and 0 <= y <= TILE_SIZE - 2):
        return result

    samples = [tile["words"][y + dy][x + dx] for dy in (0, 1) for dx in (0, 1)]
    depths = [word & 0xFFFF for word in samples]
    if min(depths) == 0:
        return result
    near_x = 1 if fraction_x >= 32 else 0
    near_y = 1 if fraction_y >= 32 else 0
    nearest_word = samples[near_y * 2 + near_x]
    result["index"] = (y + near_y) * TILE_SIZE + x + near_x

    usable, depth_n = edge_guard(lane_config, depths, fraction_x, fraction_y, revision)
    if not usable:
        return result

    back_input = (saturate((u_n * depth_n) >> 12, 24), saturate((v_n * depth_n) >> 12, 24), depth_n)
    back = transform(lane_config["b"], lane_config["b_shift"], back_input)
    valid, u_r, v_r = divide(back[0], back[1], back[2])
    if not valid:
        return result
    z_r = min(back[2], 0xFFFF)

    reprojection = max(abs(u_r - (pixel["u"] << 6)), abs(v_r - (pixel["v"] << 6)))
    depth_error = abs(z_r - pixel["depth"])
    normal_n = [to_signed(nearest_word >> (16 + 6 * axis), 6) for axis in range(3)]
    dot = sum(pixel["normal"][axis] * normal_n[axis] for axis in range(3))
    agree = (reprojection <= lane_config["reproj"]
             and (depth_error << 12) <= pixel["depth"] * lane_config["rel_depth"]
             and dot >= lane_config["cos"]
             and pixel["conf"] >= lane_config["conf"])
    result.update(agree=int(agree), u_r=u_r, v_r=v_r, z_r=z_r)
    return result


def fuse(config, pixel, results):
    """Fused record (128-bit integer) from the reference pixel and the four lane results."""
    mask = 0
    sum_u = pixel["u"] << 6
    sum_v = pixel["v"] << 6
    sum_z = pixel["depth"]
    for lane, result in enumerate(results):
        if result["agree"]:
            mask |= 1 << lane
            sum_u += result["u_r"]
            sum_v += result["v_r"]
            sum_z += result["z_r"]
    count = bin(mask).count("1")
    reciprocal = RECIPROCAL_OF_COUNT[count]
    mean_u = (sum_u * reciprocal) >> 16
    mean_v = (sum_v * reciprocal) >> 16
    mean_z = (sum_z * reciprocal) >> 16
    point = world_point(config, mean_u, mean_v, mean_z)
    accepted = 1 if count >= config["min_views"] else 0
    record = 0
    for position, value in enumerate(point):
        record |= (value & 0xFFFFFF) << (24 * position)
    record |= pixel["u"] << 72
    record |= pixel["v"] << 84
    record |= mask << 96
    record |= count << 100
    record |= accepted << 103
    record |= pixel["tag"] << 104
    record |= pixel["conf"] << 112
    return record


def run_tiles(config, reference_tiles, neighbor_tiles, revision="base"):
    """Expected output streams for complete reference tiles processed in order.

    reference_tiles: list of {"tag", "pixels": [pixel dicts]}.
    neighbor_tiles: {(lane, tag): tile dict}.
    Returns (fused, visibility): fused is a list of (record, last); visibility a list of (data, user, last).
    """
    fused = []
    visibility = []
    for tile in reference_tiles:
        counts = [[0] * (TILE_SIZE * TILE_SIZE) for _ in range(4)]
        pixels = tile["pixels"]
        for position, pixel in enumerate(pixels):
            point = point_unit(config, pixel)
            results = []
            for lane in range(4):
                results.append(lane_pixel(config["lanes"][lane], neighbor_tiles[(lane, tile["tag"])],
                                          pixel, point, revision))
            fused.append((fuse(config, pixel, results), int(position == len(pixels) - 1)))
            for lane, result in enumerate(results):
                if result["agree"]:
                    counts[lane][result["index"]] = min(15, counts[lane][result["index"]] + 1)
        for lane in range(4):
            for word in range(64):
                data = 0
                for nibble in range(16):
                    data |= counts[lane][word * 16 + nibble] << (4 * nibble)
                user = (tile["tag"] << 8) | (lane << 6) | word
                visibility.append((data, user, int(lane == 3 and word == 63)))
    return fused, visibility
