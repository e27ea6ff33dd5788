"""Spare cluster sites: a greedy cover of every placed cell, port and register within a Manhattan radius."""

import argparse
import collections
import heapq
import sys

# CHAIN REGIONS
# A chain cluster is named after the logic that most of its covered registers belong to. The readout is a few dozen
# registers among the banks, so it names a cluster where it holds a sixth of the registers.
READOUT = ("readout", "read_count", "hist_count", "hist_saturated", "u_histogram.read_")
CHAIN_MODULES = [
    ("histogram", ("u_histogram",)),
    ("canceller", ("g_lane", "u_lms", "reference_pin", "sample_pin", "bb_data", "bb_valid")),
    ("gain", ("u_gain", "u_power", "magnitude", "power", "clip", "gain_pin", "run_edge")),
]


def chain_region(names):
    names = [name.lstrip("\\") for name in names]
    readout = sum(1 for name in names if any(word in name for word in READOUT))
    if names and readout * 6 >= len(names):
        return "readout"
    votes = collections.Counter()
    for name in names:
        for region, prefixes in CHAIN_MODULES:
            if name.startswith(prefixes):
                votes[region] += 1
                break
    return votes.most_common(1)[0][0] if votes else "canceller"


def top_region(x, y, outline):
    if y < outline["band_top"]:
        return "west" if x < outline["west_end"] else "band"
    if y > outline["strip_bottom"]:
        return "strip"
    return "center"


def readback_site(points):
    """The register block's read multiplexer gets a cluster of its own at the centroid of its registers."""
    registers = [(x, y) for kind, x, y, name in points if kind == "register" and name.startswith("u_register_block")]
    if not registers:
        sys.exit("spare_sites: no register of u_register_block")
    return (sum(x for x, _ in registers) / len(registers), sum(y for _, y in registers) / len(registers))


def read_points(path):
    points = []
    outline = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "outline":
                outline[words[1]] = float(words[2])
            elif words[0] in ("cell", "register", "port"):
                points.append((words[0], float(words[1]), float(words[2]), words[3] if len(words) > 3 else ""))
            else:
                sys.exit(f"spare_sites: unparsed line: {line.strip()}")
    return points, outline


def cover(points, radius, grid):
    bins = {}
    for kind, x, y, name in points:
        key = (int(x // grid), int(y // grid))
        bins.setdefault(key, []).append((kind, x, y, name))
    # A bin counts as covered when its farthest corner is in reach, so every point inside it is.
    reach = int(radius // grid)

    def covered(center, key):
        cx, cy = (center[0] + 0.5) * grid, (center[1] + 0.5) * grid
        far_x = max(abs(key[0] * grid - cx), abs((key[0] + 1) * grid - cx))
        far_y = max(abs(key[1] * grid - cy), abs((key[1] + 1) * grid - cy))
        return far_x + far_y <= radius

    occupied = {key: sum(1 for point in bins[key] if point[0] != "port") + 1 for key in bins}
    offsets = [(dx, dy) for dx in range(-reach - 1, reach + 2) for dy in range(-reach - 1, reach + 2)
               if covered((0, 0), (dx, dy))]
    # A cluster stands only where a cell or a port stands, so every cluster lands in a row with logic or a port
    # buffer around it.
    candidates = list(bins)
    reach_of = {center: [(center[0] + dx, center[1] + dy) for dx, dy in offsets
                         if (center[0] + dx, center[1] + dy) in bins] for center in candidates}
    uncovered = set(bins)

    def gain(center):
        return sum(1 for key in reach_of[center] if key in uncovered)

    # Lazy greedy: a candidate's gain only falls, so a stale gain at the heap's top is rechecked before it is taken.
    heap = [(-gain(center), center) for center in candidates]
    heapq.heapify(heap)
    sites = []
    while uncovered:
        if not heap:
            sys.exit(f"spare_sites: {len(uncovered)} bins out of reach of any site")
        stale, best = heapq.heappop(heap)
        fresh = gain(best)
        if fresh == 0:
            continue
        if heap and -fresh > heap[0][0]:
            heapq.heappush(heap, (-fresh, best))
            continue
        gained = [key for key in reach_of[best] if key in uncovered]
        uncovered.difference_update(gained)
        sites.append(best)

    # A site whose every bin another site also covers is dropped, the last taken first.
    count = collections.Counter(key for site in sites for key in reach_of[site])
    for site in reversed(list(sites)):
        if all(count[key] > 1 for key in reach_of[site]):
            sites.remove(site)
            count.subtract(reach_of[site])
    return [((site[0] + 0.5) * grid, (site[1] + 0.5) * grid, [point for key in reach_of[site] for point in bins[key]])
            for site in sites]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("points")
    parser.add_argument("sites")
    parser.add_argument("--design", required=True)
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--grid", type=float, default=10.0)
    args = parser.parse_args()

    points, outline = read_points(args.points)
    if not points:
        sys.exit("spare_sites: no placed cells")
    sites = cover(points, args.radius, args.grid)
    sites.sort(key=lambda site: (site[0], site[1]))
    counts = collections.Counter()
    with open(args.sites, "w") as handle:
        for x, y, members in sites:
            if args.design == "afton_chain":
                registers = [name for kind, _, _, name in members if kind == "register"]
                region = chain_region(registers or [name for kind, _, _, name in members if kind == "cell"])
            else:
                region = top_region(x, y, outline)
            handle.write(f"{region}_{counts[region]:02d} {x:.2f} {y:.2f}\n")
            counts[region] += 1
        if args.design == "afton_agc":
            x, y = readback_site(points)
            handle.write(f"readback_00 {x:.2f} {y:.2f}\n")
            counts["readback"] += 1
    print(f"spare_sites: {sum(counts.values())} clusters, radius {args.radius} um: "
          + ", ".join(f"{region} {count}" for region, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
