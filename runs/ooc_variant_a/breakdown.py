#!/usr/bin/env python3
"""Split the LUT4 and CCU2C cells of a flattened a_fit netlist by the structures they feed."""
import collections
import json
import re
import sys

STRUCTURES = [
    ("solver", r"^(solver\.|MULT18X18D:solver|fallback_)"),
    ("reader", r"^(reader\.|TRELLIS_DPR16X4:reader|read_|taken)"),
    ("window compares and sums of pass 1 and the time fit",
     r"^(low_in_window|in_window|window_reach|update_|add_|compare_|select_|fresh|sums|TRELLIS_DPR16X4:sums|"
     r"s_valid|s_point|s0_valid)"),
    ("pass 1 conformal point", r"^(s_|s0_|s1_|s4_|s5_|s7_|TRELLIS_DPR16X4:s_)"),
    ("pass 2 nearest-track selection", r"^(r_keys|r_|u_|best_|merged_|c_|access_|d_|k_)"),
    ("pass 2 pick store", r"^(a_valid|a_address|a_distance|a_time|m_|last_|older_|DP16KD:picks|picks_)"),
    ("fine prediction", r"^(q_|TRELLIS_DPR16X4:q_|predict_|group_|pad_lanes|drain)"),
    ("time fit sweeps", r"^(w_|pending_|sweep_|round|line_|time_expected)"),
    ("final times", r"^(times_|x_|e_|f_|g_)"),
    ("track parameters and record port",
     r"^(peak_|record_|time_written|time_valid|TRELLIS_DPR16X4:(peak|line|time)_memory|port:record)"),
    ("multiplier operands", r"^(MULT18X18D:mul_p|mul_)"),
    ("prediction table ports", r"^(DP16KD:table_memory|table_|port:predict)"),
]
OTHER = "sequence, track registers, other"
COMBINATIONAL = {"LUT4": ["Z"], "CCU2C": ["S0", "S1", "COUT"], "PFUMX": ["Z"], "L6MUX21": ["Z"]}


def fail(message):
    print(f"breakdown: FAIL: {message}")
    sys.exit(1)


def structure(group):
    for name, pattern in STRUCTURES:
        if re.search(pattern, group):
            return name
    return OTHER


def base_name(name):
    name = re.sub(r"\[.*", "", name)
    return re.sub(r"_(DFF|LUT|CCU|TRELLIS|PFUMX).*", "", name)


def main(argv):
    if len(argv) != 2:
        fail("usage: breakdown.py NETLIST_JSON")
    try:
        with open(argv[1]) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{argv[1]}: {error}")
    tops = [m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{argv[1]}: expected one top module, found {len(tops)}")
    top = tops[0]
    cells = top["cells"]

    # a register is named by the first public net on its output
    net_name = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in net_name or (net_name[bit].startswith("$") and
                                                                  not name.startswith("$"))):
                net_name[bit] = name

    driver = {}
    for name, cell in cells.items():
        for port in COMBINATIONAL.get(cell["type"], []):
            for bit in cell["connections"].get(port, []):
                if isinstance(bit, int):
                    driver[bit] = name

    sinks = collections.defaultdict(set)

    def walk(bits, group):
        stack = [bit for bit in bits if isinstance(bit, int)]
        seen = set()
        while stack:
            name = driver.get(stack.pop())
            if name is None or name in seen:
                continue
            seen.add(name)
            sinks[name].add(structure(group))
            cell = cells[name]
            for port, port_bits in cell["connections"].items():
                if cell["port_directions"][port] == "input":
                    stack += [bit for bit in port_bits if isinstance(bit, int)]

    flops = collections.Counter()
    rams = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in COMBINATIONAL:
            continue
        if kind == "TRELLIS_FF":
            group = base_name(net_name.get(cell["connections"]["Q"][0], name))
            flops[structure(group)] += 1
        else:
            group = kind + ":" + base_name(name)
            if kind in ("DP16KD", "TRELLIS_DPR16X4"):
                rams[(structure(group), kind)] += 1
        for port, port_bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                walk(port_bits, group)
    for name, port in top["ports"].items():
        if port["direction"] == "output":
            walk(port["bits"], "port:" + name)

    # a cell in the cones of several structures is split evenly between them
    luts = collections.Counter()
    carries = collections.Counter()
    unused = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in ("LUT4", "CCU2C"):
            continue
        owners = sinks.get(name)
        if not owners:
            unused[kind] += 1
            continue
        for owner in owners:
            (luts if kind == "LUT4" else carries)[owner] += 1 / len(owners)

    names = [name for name, _ in STRUCTURES] + [OTHER]
    print("| Structure | LUT4 | CCU2C | FF | RAM |")
    print("|---|---|---|---|---|")
    for name in sorted(names, key=lambda n: -(luts[n] + 2 * carries[n])):
        ram = ", ".join(f"{count} {kind}" for (owner, kind), count in sorted(rams.items()) if owner == name)
        print(f"| {name} | {luts[name]:.0f} | {carries[name]:.0f} | {flops[name]} | {ram or '-'} |")
    print(f"| total | {sum(luts.values()):.0f} | {sum(carries.values()):.0f} | {sum(flops.values())} | |")
    if unused:
        fail(f"cells that feed no register, RAM, multiplier or port: {dict(unused)}")


if __name__ == "__main__":
    main(sys.argv)
