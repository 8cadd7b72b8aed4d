#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_scan_source.py  Scan enable walk of scan_netlist.py on its cases
# ----------------------------------------------------------------------------
# The walk from a flop's SE pin back to its port must pass a chain of 80
# repair buffers (the flow builds chains of more than 64 on scan_en) and must
# not report scan_en for a chain rooted at another port or closed in a loop.
# Exit status 0 when every case gives its expected result, 1 otherwise.
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import scan_netlist  # noqa: E402

CASES = os.path.join(HERE, "..", "cases", "scan_enable_tree")
OUTPUTS = {"BUFx2_ASAP7_75t_R": {"Y"}, "SDFHx1_ASAP7_75t_R": {"QN"}}
EXPECTED = {"good.v": "scan_en", "bad_source.v": "test_mode", "bad_loop.v": "a loop"}


def main():
    failures = 0
    for file_name, expected in EXPECTED.items():
        netlist = scan_netlist.Netlist(os.path.join(CASES, file_name))
        netlist.connect(OUTPUTS)
        origin, inversions = scan_netlist.source(netlist, netlist.pins["flop"]["SE"], False)
        status = "pass" if origin == expected and inversions == 0 else "FAIL"
        if status == "FAIL":
            failures += 1
        print(f"{status} {file_name}: SE comes from {origin}, inverted {inversions} times "
              f"(expected {expected})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
