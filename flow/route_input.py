#!/usr/bin/env python3
"""Copy a placed nextpnr JSON netlist with the router of the routing run.

nextpnr keeps the settings of the placement run in the JSON it writes, and those override the
command line when the netlist is loaded again, so the router is set here.
"""
import json
import sys


def main(argv):
    if len(argv) != 4:
        print("route_input: FAIL: usage: route_input.py PLACED_JSON OUT_JSON ROUTER")
        return 1
    source, target, router = argv[1:]
    if router not in ("router1", "router2"):
        print(f"route_input: FAIL: unknown router {router}")
        return 1
    with open(source) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values() if "settings" in module]
    if len(tops) != 1:
        print(f"route_input: FAIL: {source}: expected one module with settings, found {len(tops)}")
        return 1
    settings = tops[0]["settings"]
    if settings.get("place") is None:
        print(f"route_input: FAIL: {source}: not placed")
        return 1
    settings["router"] = router
    with open(target, "w") as handle:
        json.dump(netlist, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
