#!/usr/bin/env python3
"""B0 hook check of a netlist"""

import re
import sys

FLOP = re.compile(r"^\s*(S?DFF\w+|SDF\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def main():
    if len(sys.argv) != 2:
        print("usage: check_b0_hooks.py NETLIST")
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1

    flops = [name.lstrip("\\") for _, name in FLOP.findall(text)]
    print(f"check_b0_hooks: {len(flops)} flops in {sys.argv[1]}")
    failures = 0

    # Report one requirement
    def require(label, found, wanted):
        nonlocal failures
        state = "ok  " if found >= wanted else "FAIL"
        if found < wanted:
            failures += 1
        print(f"{state} {label}: {found} of {wanted}")

    # Count the sticky flag's FIFO column and output flop
    column = [name for name in flops if re.match(r"u_res_fifo\.storage\[[0-7]\]\[17\]", name)]
    require("result FIFO column 17 flops", len(set(n.split("$")[0] for n in column)), 8)
    output = [name for name in flops if name.startswith("m_axis_res_tdata[17]") or re.match(r"u_res_out\.tpayload\[17\]", name)]
    require("m_axis_res_tdata[17] output flop", len(output), 1)

    # Check the saturation pulse and the layer active bits
    saturation = [name for name in flops if "rsqrt_saturation" in name]
    require("saturation pulse flop", len(saturation), 1)
    drivers = len(re.findall(r"\.(?:Y|QN|Q)\(\\u_engine\.rsqrt_saturation\s*\)", text))
    require("driven saturation net u_engine.rsqrt_saturation", drivers, 1)
    active = set()
    for name in flops:
        match = re.search(r"layer_active(?:_s1)?\[([0-7])\]", name)
        if match:
            active.add(match.group(1))
    require("layer active bit flops", len(active), 8)

    print("B0 HOOKS PASS" if failures == 0 else f"B0 HOOKS FAIL ({failures})")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
