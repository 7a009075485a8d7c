#!/usr/bin/env python3
"""Spare-cell cluster sites from the globally placed cells of each region."""

import argparse
import csv
import sys

import numpy as np


def kmeans(points, count, seed, rounds=60):
    """Centres of `count` clusters of `points` (k-means++ start, fixed seed)."""
    rng = np.random.default_rng(seed)
    centres = [points[rng.integers(len(points))]]
    for _ in range(1, count):
        distance = np.min(((points[:, None, :] - np.array(centres)[None, :, :]) ** 2).sum(axis=2), axis=1)
        centres.append(points[rng.choice(len(points), p=distance / distance.sum())])
    centres = np.array(centres)
    for _ in range(rounds):
        nearest = np.argmin(((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2), axis=1)
        moved = np.array([points[nearest == index].mean(axis=0) if np.any(nearest == index) else centres[index]
                          for index in range(count)])
        if np.allclose(moved, centres):
            break
        centres = moved
    return centres


def snap(centre, free, taken, spacing):
    """The free site nearest `centre` that keeps `spacing` from every site taken so far."""
    order = np.argsort(((free - centre) ** 2).sum(axis=1))
    for index in order:
        site = free[index]
        if all(((site - other) ** 2).sum() >= spacing ** 2 for other in taken):
            return site
    raise ValueError(f"no free site left for a cluster near {centre[0]:.1f} {centre[1]:.1f}")


def read_points(path):
    with open(path) as handle:
        return list(csv.DictReader(handle))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="CSV of region, x, y of the regions' placed cells (um)")
    parser.add_argument("--free", required=True, help="CSV of x, y of free sites clear of macros and blockages")
    parser.add_argument("--clusters", required=True, help="Tcl-style list: region count ...")
    parser.add_argument("--spacing", type=float, required=True, help="least distance between cluster sites (um)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="CSV of cluster, region, x, y")
    args = parser.parse_args()

    words = args.clusters.split()
    if len(words) % 2:
        sys.exit("spare_plan: --clusters needs pairs of region and count")
    plan = [(words[index], int(words[index + 1])) for index in range(0, len(words), 2)]

    cells = {}
    for row in read_points(args.cells):
        cells.setdefault(row["region"], []).append((float(row["x"]), float(row["y"])))
    free = np.array([(float(row["x"]), float(row["y"])) for row in read_points(args.free)])
    if not len(free):
        sys.exit("spare_plan: no free site")

    # Regions with cells first, so that the grid fills in around them
    sites = []
    taken = []
    for region, count in sorted(plan, key=lambda item: item[0] not in cells):
        if region in cells:
            points = np.array(cells[region])
            if len(points) < count:
                sys.exit(f"spare_plan: region {region} has {len(points)} cells for {count} clusters")
        else:
            points = free
        centres = kmeans(points, count, args.seed)
        # Regions keep their own order from south-west to north-east
        centres = centres[np.lexsort((centres[:, 0], np.round(centres[:, 1], 0)))]
        for centre in centres:
            try:
                site = snap(centre, free, taken, args.spacing)
            except ValueError as error:
                sys.exit(f"spare_plan: {region}: {error}")
            taken.append(site)
            sites.append((region, site, np.sqrt(((site - centre) ** 2).sum())))

    # Clusters are numbered in the settings' order of regions
    order = [region for region, _ in plan]
    sites.sort(key=lambda item: order.index(item[0]))
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["cluster", "region", "x", "y"])
        for number, (region, site, _) in enumerate(sites):
            writer.writerow([f"c{number:02d}", region, f"{site[0]:.3f}", f"{site[1]:.3f}"])
    moved = max(item[2] for item in sites)
    print(f"spare_plan: {len(sites)} clusters in {len(plan)} regions, sites up to {moved:.1f} um from their centres")


if __name__ == "__main__":
    main()
