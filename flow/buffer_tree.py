#!/usr/bin/env python3
"""Buffer tree of a net from its pad: sinks in runs of the Hilbert order, level by level up to the root."""
import argparse
from pathlib import Path


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def hilbert_index(x, y, box, bits=16):
    side = 1 << bits
    xi = min(side - 1, max(0, int((x - box[0]) / (box[2] - box[0] + 1e-9) * side)))
    yi = min(side - 1, max(0, int((y - box[1]) / (box[3] - box[1] + 1e-9) * side)))
    index = 0
    step = side >> 1
    while step:
        rx = 1 if xi & step else 0
        ry = 1 if yi & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                xi, yi = side - 1 - xi, side - 1 - yi
            xi, yi = yi, xi
        step >>= 1
    return index


def buffer_tree(loads, fanout, root, prefix, root_fanout=None, leaf_fanout=None):
    """Loads are (name, x, y). Returns the buffers (name, level, x, y, loads), the loads left for
    the root, at most root_fanout of them, and the number of levels. The leaves take at most
    leaf_fanout loads, the fanout if not given."""
    xs = [load[1] for load in loads] + [root[0]]
    ys = [load[2] for load in loads] + [root[1]]
    box = (min(xs), min(ys), max(xs), max(ys))
    loads = list(loads)
    buffers = []
    level = 0
    while len(loads) > (root_fanout or fanout):
        loads.sort(key=lambda load: hilbert_index(load[1], load[2], box))
        drivers = []
        # Groups of even size, so that no buffer is left with a remainder of one or two loads
        count = -(-len(loads) // ((leaf_fanout or fanout) if level == 0 else fanout))
        for index in range(count):
            group = loads[index * len(loads) // count:(index + 1) * len(loads) // count]
            cx = sum(load[1] for load in group) / len(group)
            cy = sum(load[2] for load in group) / len(group)
            # The buffer stands on its nearest load, which lies on a legal spot already
            near = min(group, key=lambda load: distance((cx, cy), (load[1], load[2])))
            name = f"{prefix}_{level}_{index}"
            buffers.append((name, level, near[1], near[2], [load[0] for load in group]))
            drivers.append((name, near[1], near[2]))
        loads = drivers
        level += 1
    return buffers, [load[0] for load in loads], level


def write_tree(path, buffers, top):
    with open(path, "w") as handle:
        for name, level, x, y, loads in buffers:
            handle.write(f"buffer {name} {level} {x:.3f} {y:.3f} {' '.join(loads)}\n")
        handle.write(f"root {' '.join(top)}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sinks", required=True, help="lines: NAME X Y")
    parser.add_argument("--root", nargs=2, type=float, required=True)
    parser.add_argument("--fanout", type=int, default=8)
    parser.add_argument("--root-fanout", type=int, help="loads left for the root, the fanout if not given")
    parser.add_argument("--leaf-fanout", type=int, help="loads of a leaf buffer, the fanout if not given")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tree", required=True)
    args = parser.parse_args()
    loads = []
    for line in Path(args.sinks).read_text().splitlines():
        fields = line.split()
        if len(fields) == 3:
            loads.append((fields[0], float(fields[1]), float(fields[2])))
    if not loads:
        raise SystemExit(f"no sinks in {args.sinks}")
    buffers, top, levels = buffer_tree(loads, args.fanout, args.root, args.prefix, args.root_fanout, args.leaf_fanout)
    write_tree(args.tree, buffers, top)
    print(f"{args.prefix}: {len(loads)} sinks, {len(buffers)} buffers in {levels} levels, fanout {args.fanout} at most")


if __name__ == "__main__":
    main()
