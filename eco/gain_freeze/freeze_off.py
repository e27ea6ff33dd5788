#!/usr/bin/env python3
"""With FREEZE held at 0, the patched layout must behave as the released one.

Both layout netlists are compared at every register input, clock gate, macro input and output port, on random
values and then by SAT proof, with the output of freeze_reg held at the given value. The only difference allowed is
the scan input of the flop that now shifts from freeze_reg. Held at 1 instead, the gain decision's inputs must
differ, which the self-test shows.

    freeze_off.py RELEASED.json PATCHED.json --liberty CELLS.lib [--freeze 0] [--scan-follower NAME]
"""
import argparse
import sys

import cones


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("patched")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--freeze", type=int, default=0)
    parser.add_argument("--scan-follower", default="g_band[2].u_band.window_log2[1]_reg")
    args = parser.parse_args()

    functions = cones.read_functions(args.liberty)
    released, patched = cones.Netlist(args.released), cones.Netlist(args.patched)
    held = "seq:freeze_reg/Q"
    mask = cones.MASK if args.freeze else 0

    def seed_of(name):
        if name == held:
            return mask
        return cones.random.Random(name).getrandbits(cones.WIDTH)

    old_sim = cones.Simulation(released, functions, seed_of, {})
    new_sim = cones.Simulation(patched, functions, seed_of, {})
    prover = cones.Prover({"released": old_sim, "patched": new_sim}, fixed={held: bool(args.freeze)})
    old_ends, new_ends = released.endpoints(), patched.endpoints()
    missing = sorted(f"{c}/{p}" for c, p in old_ends if (c, p) not in new_ends)
    if missing:
        sys.exit("freeze_off: FAIL (inputs of the released layout that the patched one lacks: " + " ".join(missing[:5]) + ")")
    differ = []
    for (cname, pin), bit in sorted(old_ends.items()):
        other = new_ends[(cname, pin)]
        if old_sim.value(bit) != new_sim.value(other) or not prover.equal("released", bit, "patched", other):
            differ.append(f"{cname}/{pin}")
    expected = [f"{args.scan_follower}/SCD"]
    extra = [name for name in differ if name not in expected]
    print(f"freeze_off: {len(old_ends)} inputs compared with freeze_reg held at {args.freeze}, {len(differ)} differ: "
          + " ".join(differ[:8]))
    if extra or differ != expected:
        print(f"freeze_off: FAIL ({len(extra)} inputs differ beyond the scan stitch, first {' '.join(extra[:5])})")
        sys.exit(1)
    print("freeze_off: PASS (only the scan input behind freeze_reg differs)")


if __name__ == "__main__":
    main()
