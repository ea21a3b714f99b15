#!/usr/bin/env python3
import argparse
import os
import re
import sys


# BROKEN COPIES
# A spare outside the labeler region takes the place of one in use, the
# new register moves to a gated leaf, and a Metal5 supply strap moves by
# one track.
def main():
    parser = argparse.ArgumentParser(description="Writes three broken copies of an ECO DEF.")
    parser.add_argument("eco_def")
    parser.add_argument("register")
    parser.add_argument("gated_flop", help="a flop whose leaf is gated")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    text = open(arguments.eco_def).read()
    os.makedirs(arguments.out_dir, exist_ok=True)

    groups = sorted({int(number) for number in re.findall(r"^\s*- spare_(\d+)_mux2_2_0 ", text, re.M)})
    used = re.search(r"\( (spare_\d+_mux2_2_0) X \)", text)
    if not groups or not used:
        sys.exit("eco_fault_defs: no spare mux in use")
    stray = f"spare_{groups[-1]:02d}_mux2_2_0"
    body = text.replace(f"( {used.group(1)} ", f"( {stray} ")
    open(os.path.join(arguments.out_dir, "stray_spare.def"), "w").write(body)

    clock = f"( {arguments.register} CLK )"
    gated = re.search(r"^(\s*- \S+)([^;]*?\( " + re.escape(arguments.gated_flop) + r" CLK \))", text, re.M | re.S)
    if clock not in text or not gated:
        sys.exit("eco_fault_defs: the register's or the gated flop's clock pin is missing")
    body = text.replace(clock, "", 1)
    body = body.replace(gated.group(0), gated.group(0) + " " + clock, 1)
    open(os.path.join(arguments.out_dir, "gated_register.def"), "w").write(body)

    strap = re.search(r"(NEW|ROUTED) Metal5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \)", text)
    if not strap:
        sys.exit("eco_fault_defs: no Metal5 strap")
    moved = strap.group(0).replace(f"( {strap.group(3)} {strap.group(4)} )",
                                   f"( {strap.group(3)} {int(strap.group(4)) + 420} )")
    open(os.path.join(arguments.out_dir, "moved_strap.def"), "w").write(text.replace(strap.group(0), moved, 1))
    print(f"eco_fault_defs: {stray} for {used.group(1)}, {arguments.register} beside {arguments.gated_flop}, "
          f"a strap at {strap.group(3)} {strap.group(4)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
