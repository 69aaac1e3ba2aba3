#!/usr/bin/env python3
import argparse
import collections
import re
import sys

KINDS = ["logic", "repair buffers", "hold buffers", "clock tree", "taps", "fillers"]


def kind_of(name, master):
    if re.search(r"FILL|DECAP", master):
        return "fillers"
    if "TAP" in master:
        return "taps"
    # the router's hold repair names its buffers hold*, the crosstalk cure
    # stage its delay cells nx_xt_hold* and its repeaters nx_xt_repeater*,
    # and the link step its delay cells nx_link_hold*, its port drivers
    # nx_link_*_driver and its scan branch buffers nx_link_*_branch*
    if name.startswith("hold") or re.match(r"(nx_xt_hold|nx_link_hold)\d", name):
        return "hold buffers"
    if re.match(r"nx_link_[nsew]\d_(in|out)_\d+_(driver$|branch\d)", name):
        return "repair buffers"
    # planned buffers: the scan enable tree and the broadcast drivers
    if re.match(r"scan_enable_(root|leaf_\d+|branch_\d+)$|nx_broadcast_driver\d", name):
        return "repair buffers"
    if re.match(r"(clkbuf|clkload|ram_clock_buffer|tile_clock_delay)", name):
        return "clock tree"
    if re.match(r"(rebuffer|split|buffer|input|output|wire|max_cap|max_length|load_slew|nx_xt_repeater|nx_xt_isolate)\d", name):
        return "repair buffers"
    return "logic"


def count(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no COMPONENTS section")
    counts = collections.Counter()
    blocks = collections.Counter()
    for name, master in re.findall(r"\n    - (\S+) (\S+)", text[start:end]):
        if not master.endswith("_ASAP7_75t_R") and not master.endswith("_ASAP7_75t_L") \
                and not master.endswith("_ASAP7_75t_SL"):
            blocks[master] += 1
            continue
        counts[kind_of(name, master)] += 1
    return counts, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="final DEF of the tile")
    parser.add_argument("--cluster", required=True, help="final DEF of the cluster")
    arguments = parser.parse_args()
    tile, _ = count(arguments.tile)
    cluster, blocks = count(arguments.cluster)
    copies = blocks.get("nx_tile", 0)
    if copies != 8:
        sys.exit(f"{arguments.cluster}: {copies} tile instances, plan 8")
    print("cells\ttile\tcluster top\tcluster, all levels")
    for kind in KINDS:
        print(f"{kind}\t{tile[kind]}\t{cluster[kind]}\t{cluster[kind] + copies * tile[kind]}")
    placed = [kind for kind in KINDS if kind not in ("taps", "fillers")]
    tile_placed = sum(tile[kind] for kind in placed)
    cluster_placed = sum(cluster[kind] for kind in placed)
    print(f"placed, no taps or fillers\t{tile_placed}\t{cluster_placed}\t{cluster_placed + copies * tile_placed}")
    tile_all = sum(tile.values())
    cluster_all = sum(cluster.values())
    print(f"all instances\t{tile_all}\t{cluster_all + sum(blocks.values())}\t"
          f"{cluster_all + sum(blocks.values()) + copies * tile_all}")


if __name__ == "__main__":
    main()
