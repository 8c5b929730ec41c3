#!/usr/bin/env python3
"""Choose the spare groups' places from a placed block (flow/common/spares.tcl)."""

import argparse
import bisect
import heapq
import json
import math
import sys


def merge_rows(rows):
    """Row pieces that abut on one y become one segment."""
    by_y = {}
    for x1, y1, x2, y2 in rows:
        by_y.setdefault((round(y1, 4), round(y2, 4)), []).append((x1, x2))
    segments = []
    for (y1, y2), spans in sorted(by_y.items()):
        spans.sort()
        start, end = spans[0]
        for x1, x2 in spans[1:]:
            if x1 <= end + 1e-6:
                end = max(end, x2)
            else:
                segments.append((start, y1, end, y2))
                start, end = x1, x2
        segments.append((start, y1, end, y2))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="JSON written by spares.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.placement) as handle:
        data = json.load(handle)
    width = data["group_width"]
    radius = data["radius"]
    row_step = data.get("row_step", 2)
    x_step = data.get("x_step", 1.0)
    # Keep-outs, on a 1 um raster. The soft ones (the margin around the
    # SRAMs' pins, the edges where a block's wires come in) give way where
    # a group there reaches many more cells than elsewhere.
    def raster(boxes):
        cells = set()
        for x1, y1, x2, y2 in boxes:
            for i in range(int(math.floor(x1)), int(math.ceil(x2))):
                for j in range(int(math.floor(y1)), int(math.ceil(y2))):
                    cells.add((i, j))
        return cells

    margin = data.get("pin_margin", 0.0)
    hard = raster(data["keepouts"])
    soft = raster(data.get("soft_keepouts", []) +
                  [(x1 - margin, y1 - margin, x2 + margin, y2 + margin) for x1, y1, x2, y2 in data.get("pins", [])])

    def clear(blocked, x1, y1, x2, y2):
        return not any((i, j) in blocked for i in range(int(math.floor(x1)), int(math.ceil(x2)))
                       for j in range(int(math.floor(y1)), int(math.ceil(y2))))

    # Cells in rows too short for a group (a plain channel, the die's end
    # margins) are left to the groups nearby, as the spare check allows.
    # Global placement also leaves some cells over a macro, off every row:
    # they are counted at the nearest place on a row, where legalization
    # will put them.
    segments = merge_rows(data["rows"])
    by_y = {}
    for x1, y1, x2, y2 in segments:
        by_y.setdefault(y1, []).append((x1, x2, y2))
    row_ys = sorted(by_y)

    def legal_place(x, y):
        """The cell's place, or the nearest place on a row, and its row's length."""
        index = bisect.bisect_right(row_ys, y) - 1
        if index >= 0:
            for x1, x2, y2 in by_y[row_ys[index]]:
                if x1 <= x <= x2 and y < y2:
                    return x, y, x2 - x1
        best = None
        for x1, y1, x2, y2 in segments:
            nearest_x = min(max(x, x1), x2)
            nearest_y = min(max(y, y1), y2)
            step = abs(nearest_x - x) + abs(nearest_y - y)
            if best is None or step < best[0]:
                best = (step, nearest_x, (y1 + y2) / 2, x2 - x1)
        return best[1], best[2], best[3]

    # The bins of the placed cells are to be covered, and every bin of the
    # open rows (10 um and longer) as well, because repair and the clock
    # tree later put buffers where global placement left none. The cells
    # also give the crowding that breaks ties.
    crowd = {}
    for x, y in data["cells"]:
        x, y, length = legal_place(x, y)
        if length < width:
            continue
        key = (int(math.floor(x)), int(math.floor(y)))
        crowd[key] = crowd.get(key, 0) + 1
    occupied = set(crowd)
    for x1, y1, x2, y2 in segments:
        if x2 - x1 < data.get("open_row", 10.0):
            continue
        for i in range(int(math.floor(x1)), int(math.ceil(x2))):
            occupied.add((i, int(math.floor((y1 + y2) / 2))))
    if not occupied:
        print("spare_sites: no rows", file=sys.stderr)
        return 1

    # candidates: whole groups on rows long enough, clear of the keep-outs
    candidates = []
    kept_ys = set(row_ys[row_step // 2::row_step])
    for x1, y1, x2, y2 in segments:
        if y1 not in kept_ys or x2 - x1 < width:
            continue
        steps = int((x2 - x1 - width) // x_step)
        for x in [x1 + index * x_step for index in range(steps + 1)] + [x2 - width]:
            if not clear(hard, x, y1, x + width, y2):
                continue
            candidates.append((x, y1, x + width / 2, (y1 + y2) / 2, clear(soft, x, y1, x + width, y2)))
    if not candidates:
        print("spare_sites: no room for a group", file=sys.stderr)
        return 1

    reach = int(math.floor(radius))
    offsets = [(dx, dy) for dx in range(-reach, reach + 1)
               for dy in range(-reach + abs(dx), reach - abs(dx) + 1)]

    def covered_bins(candidate):
        cx, cy = int(math.floor(candidate[2])), int(math.floor(candidate[3]))
        return [(cx + dx, cy + dy) for dx, dy in offsets if (cx + dx, cy + dy) in occupied]

    def crowding(candidate):
        cx, cy = int(math.floor(candidate[2])), int(math.floor(candidate[3]))
        return sum(crowd.get((cx + dx, cy + dy), 0) for dx in range(-3, 4) for dy in range(-3, 4))

    # Greedy cover of the bins, the emptier place first among equals. A
    # place in a soft keep-out counts a quarter of the bins that it covers.
    def gain(index, bins):
        return len(bins) if candidates[index][4] else len(bins) / 4

    uncovered = set(occupied)
    chosen = []
    heap = [(-gain(index, covered_bins(candidate)), crowding(candidate), index)
            for index, candidate in enumerate(candidates)]
    heapq.heapify(heap)
    while uncovered and heap:
        _, crowd_count, index = heapq.heappop(heap)
        fresh = gain(index, [key for key in covered_bins(candidates[index]) if key in uncovered])
        if fresh == 0:
            continue
        if heap and -fresh > heap[0][0]:
            heapq.heappush(heap, (-fresh, crowd_count, index))
            continue
        chosen.append(index)
        uncovered.difference_update(covered_bins(candidates[index]))
    # groups whose bins all lie within reach of others are dropped, the
    # last chosen first
    reached = {}
    for index in chosen:
        for key in covered_bins(candidates[index]):
            reached[key] = reached.get(key, 0) + 1
    for index in reversed(list(chosen)):
        bins = covered_bins(candidates[index])
        if all(reached[key] > 1 for key in bins):
            chosen.remove(index)
            for key in bins:
                reached[key] -= 1

    if uncovered:
        print(f"spare_sites: {len(uncovered)} row bins out of reach, such as {sorted(uncovered)[:8]}")

    # more groups up to the count, each as far as can be from the others
    def distance(first, second):
        return abs(first[2] - second[2]) + abs(first[3] - second[3])

    useful = [index for index, candidate in enumerate(candidates) if candidate[4] and covered_bins(candidate)]
    while len(chosen) < data["min_groups"]:
        best = max(useful, key=lambda index: (min(distance(candidates[index], candidates[other])
                                                   for other in chosen), -index))
        chosen.append(best)

    chosen.sort(key=lambda index: (candidates[index][1], candidates[index][0]))
    with open(args.out, "w") as handle:
        for index in chosen:
            handle.write(f"{candidates[index][0]:.3f} {candidates[index][1]:.3f}\n")
    print(f"spare_sites: {len(chosen)} groups, {len(occupied)} occupied bins, "
          f"{len(candidates)} candidate places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
