#!/usr/bin/env python3
# Hash mask generator

import argparse
import random

BANKS = 4
SLOTS = 128

# Key bits that a parent coordinate can set: x' 10:0, y' 22:12, z' 30:24
KEY_BITS = list(range(0, 11)) + list(range(12, 23)) + list(range(24, 31))


def axis_parents(v, limit):
    if v % 2 == 0:
        return [(v // 2, 1)]
    out = []
    if (v + 1) // 2 <= limit:
        out.append(((v + 1) // 2, 0))
    out.append(((v - 1) // 2, 2))
    return out


def voxel_parents(x, y, z):
    out = []
    for pz, kz in axis_parents(z, 127):
        for py, ky in axis_parents(y, 2047):
            for px, kx in axis_parents(x, 2047):
                out.append((kx + 3 * ky + 9 * kz, (pz << 24) | (py << 12) | px))
    return [key for _, key in sorted(out)]


# Tiles, each as its parent keys in issue order
def surface_tile(rng):
    x0 = rng.randrange(3900)
    y0 = rng.randrange(3900)
    z0 = rng.randrange(200)
    seen = set()
    distinct = set()
    order = []
    for _ in range(20000):
        a = rng.randrange(60)
        b = rng.randrange(60)
        voxel = (x0 + a, y0 + b, z0 + a // 8 + rng.randrange(2))
        if voxel in seen:
            continue
        keys = voxel_parents(*voxel)
        if len(distinct | set(keys)) > 230:
            break
        seen.add(voxel)
        distinct |= set(keys)
        order.extend(keys)
    return order


def block_tile(rng):
    bx = 2 * rng.randrange(2040)
    by = 2 * rng.randrange(2040)
    bz = 2 * rng.randrange(124)
    seen = set()
    voxels = []
    while len(voxels) < 150:
        voxel = (bx + rng.randrange(15), by + rng.randrange(15), bz + rng.randrange(7))
        if voxel not in seen:
            seen.add(voxel)
            voxels.append(voxel)
    covered = {key for voxel in voxels for key in voxel_parents(*voxel)}
    for z in range(4):
        for y in range(8):
            for x in range(8):
                key = ((bz // 2 + z) << 24) | ((by // 2 + y) << 12) | (bx // 2 + x)
                if key not in covered:
                    voxels.insert(rng.randrange(len(voxels) + 1), (bx + 2 * x, by + 2 * y, bz + 2 * z))
    return [key for voxel in voxels for key in voxel_parents(*voxel)]


def line_tile(rng):
    x0 = rng.randrange(3000)
    y0 = rng.randrange(3000)
    z0 = rng.randrange(100)
    step = rng.choice([(1, 0, 0), (0, 1, 0), (1, 1, 0), (1, 0, 1), (2, 1, 0)])
    distinct = set()
    order = []
    for n in range(4096):
        voxel = (x0 + step[0] * n, y0 + step[1] * n, z0 + step[2] * n)
        keys = voxel_parents(*voxel)
        if len(distinct | set(keys)) > 230:
            break
        distinct |= set(keys)
        order.extend(keys)
    return order


def plane_tile(rng):
    x0 = rng.randrange(3900)
    y0 = rng.randrange(3900)
    z0 = rng.randrange(250)
    distinct = set()
    order = []
    for b in range(60):
        for a in range(60):
            keys = voxel_parents(x0 + a, y0 + b, z0)
            if len(distinct | set(keys)) > 230:
                return order
            distinct |= set(keys)
            order.extend(keys)
    return order


# Scenes filled toward the table's 256 parents, each as a source of random voxels
def scene_source(kind, rng):
    x0 = rng.randrange(200, 3800)
    y0 = rng.randrange(200, 3800)
    z0 = rng.randrange(0, 180)
    if kind == "flat":
        return lambda: (x0 + rng.randrange(64), y0 + rng.randrange(64), z0)
    if kind == "slope":
        def slope():
            a = rng.randrange(64)
            b = rng.randrange(64)
            return (x0 + a, y0 + b, z0 + a // 4)
        return slope
    if kind == "wall":
        return lambda: (x0 + rng.randrange(64), y0, min(255, z0 + rng.randrange(64)))
    if kind == "box":
        def box():
            side = rng.randrange(3)
            a = rng.randrange(32)
            b = rng.randrange(32)
            if side == 0:
                return (x0 + a, y0 + b, z0 + 32)
            if side == 1:
                return (x0 + a, y0, z0 + b)
            return (x0, y0 + a, z0 + b)
        return box
    if kind == "poles":
        base = rng.randrange(0, 120)
        def pole():
            p = rng.randrange(8)
            return (x0 + 17 * p + rng.randrange(2), y0 + 29 * p + rng.randrange(2),
                    base + rng.randrange(83))
        return pole
    sources = [scene_source(part, rng) for part in ("flat", "wall", "box", "poles")]
    return lambda: rng.choice(sources)()


def full_tile(kind, rng):
    source = scene_source(kind, rng)
    seen = set()
    distinct = set()
    order = []
    for _ in range(100000):
        voxel = source()
        if voxel in seen or not 0 <= voxel[2] < 256:
            continue
        keys = voxel_parents(*voxel)
        if len(distinct | set(keys)) > 256:
            continue
        seen.add(voxel)
        distinct |= set(keys)
        order.extend(keys)
        if len(distinct) >= 250:
            break
    return order


def parity_hash(key, masks):
    value = 0
    for i, mask in enumerate(masks):
        value |= (bin(key & mask).count("1") & 1) << i
    return value


def candidates(key, first_mask, second_mask):
    first = parity_hash(key, first_mask)
    second = parity_hash(key, second_mask)
    step = (second & 3) or 1
    return (first & 3, first >> 2), ((first & 3) ^ step, second >> 2)


# Run the table's lookup and insert policy, giving (hit, probes) for each lookup
def run_tile(order, first_mask, second_mask):
    table = [[None] * SLOTS for _ in range(BANKS)]
    used = [0] * BANKS
    results = []
    for key in order:
        runs = [SLOTS, SLOTS]
        empty = [None, None]
        found = 0
        places = candidates(key, first_mask, second_mask)
        for c, (bank, start) in enumerate(places):
            for j in range(SLOTS):
                slot = (start + j) % SLOTS
                if table[bank][slot] is None:
                    runs[c] = j + 1
                    empty[c] = slot
                    break
                if table[bank][slot] == key and (found == 0 or j + 1 < found):
                    found = j + 1
        if found:
            results.append((True, found))
            continue
        if runs[0] != runs[1]:
            target = 1 if runs[1] < runs[0] else 0
        else:
            target = 1 if used[places[1][0]] < used[places[0][0]] else 0
        table[places[target][0]][empty[target]] = key
        used[places[target][0]] += 1
        results.append((False, max(runs)))
    return results


# Score a candidate by its lookups that outlast the MAC array's 8 cycles a pair
# A lookup takes 3 cycles plus its probes, and one more after a miss.
def score(tiles, first_mask, second_mask):
    total = 0.0
    for order in tiles:
        results = run_tile(order, first_mask, second_mask)
        excess = 0.0
        previous_miss = False
        for hit, probes in results:
            cycles = 3 + probes + (1 if previous_miss else 0)
            previous_miss = not hit
            excess += max(0, cycles - 7) ** 1.5
        mean_extra = sum(probes - 1 for _, probes in results) / len(results)
        worst = max(probes for _, probes in results)
        total += excess / len(results) + 0.1 * mean_extra + 0.01 * worst
    return total / len(tiles)


def main():
    parser = argparse.ArgumentParser(description="Print the hash masks of the hash unit")
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--steps", type=int, default=1200)
    parser.add_argument("--weight", type=int, default=6, help="most key bits in one hash bit")
    args = parser.parse_args()

    # Seed every random choice, so that the options alone fix the masks
    rng = random.Random(args.seed)

    # Build the training tiles
    tile_rng = random.Random(1000 + args.seed)
    tiles = [surface_tile(tile_rng) for _ in range(12)]
    tiles += [block_tile(tile_rng) for _ in range(3)]
    tiles += [line_tile(tile_rng) for _ in range(3)]
    tiles += [plane_tile(tile_rng) for _ in range(3)]
    tiles += [line_tile(random.Random(50 + n)) for n in range(6)]
    full_rng = random.Random(2000 + args.seed)
    for kind in ("poles", "wall", "poles", "flat", "poles", "street", "slope", "box"):
        tiles.append(full_tile(kind, full_rng))
    print(f"hash_masks: {len(tiles)} training tiles, seed {args.seed}, {args.steps} steps", flush=True)

    # Start from random masks of the full weight
    masks = [sum(1 << b for b in rng.sample(KEY_BITS, args.weight)) for _ in range(18)]
    best = score(tiles, masks[:9], masks[9:])

    # Move, add or drop one key bit of one hash bit, keeping moves that do not score worse
    for step in range(args.steps):
        trial = list(masks)
        row = rng.randrange(18)
        inside = [b for b in KEY_BITS if trial[row] >> b & 1]
        outside = [b for b in KEY_BITS if not trial[row] >> b & 1]
        move = rng.random()
        if move < 0.6 and inside:
            trial[row] ^= (1 << rng.choice(inside)) | (1 << rng.choice(outside))
        elif move < 0.8 and len(inside) < args.weight:
            trial[row] ^= 1 << rng.choice(outside)
        elif len(inside) > 2:
            trial[row] ^= 1 << rng.choice(inside)
        else:
            continue
        value = score(tiles, trial[:9], trial[9:])
        if value <= best:
            best = value
            masks = trial
        if step % 250 == 0:
            print(f"hash_masks: step {step}, score {best:.4f}", flush=True)
    print(f"hash_masks: final score {best:.4f}")

    # Print the masks for rtl/hash_unit.sv and model/scd_model.sv, bit 8 first as in a concatenation
    for name, group in (("FIRST_MASK", masks[:9]), ("SECOND_MASK", masks[9:])):
        print(f"{name}:")
        for i in reversed(range(9)):
            comma = "," if i else ""
            print(f"    32'h{group[i]:08X}{comma}")


if __name__ == "__main__":
    main()
