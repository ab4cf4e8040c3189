#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import sys

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 7: 2.5, 3: 3.3, 4: 3.3, 6: 3.3}
STANDARD_VCCIO = {"LVDS": 2.5, "LVCMOS25": 2.5, "LVCMOS33": 3.3}

# true LVDS drivers exist only on the A/B pairs of the side banks
LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

# port, pin, standard, direction, role
PLAN = """
link_clk_p[0]      N6    LVDS      in     clock
link_data_p[0]     M6    LVDS      in     data
link_data_p[1]     H4    LVDS      in     data
link_busy_p[0]     J6    LVDS      out    data
link_clk_p[1]      K4    LVDS      in     clock
link_data_p[2]     K5    LVDS      in     data
link_data_p[3]     H5    LVDS      in     data
link_busy_p[1]     F5    LVDS      out    data

link_clk_p[2]      N21   LVDS      in     clock
link_data_p[4]     M21   LVDS      in     data
link_data_p[5]     H23   LVDS      in     data
link_busy_p[2]     J21   LVDS      out    data
link_clk_p[3]      K23   LVDS      in     clock
link_data_p[6]     K22   LVDS      in     data
link_data_p[7]     H22   LVDS      in     data
link_busy_p[3]     F22   LVDS      out    data

osc_25m            W2    LVCMOS33  in     pll_reference

sdram_clk          P4    LVCMOS33  out    data
sdram_cs_n         P5    LVCMOS33  out    data
sdram_ba[0]        P6    LVCMOS33  out    data
sdram_ba[1]        N4    LVCMOS33  out    data
sdram_dqm[0]       R4    LVCMOS33  out    data
sdram_dqm[1]       T5    LVCMOS33  out    data
sdram_dq[0]        R6    LVCMOS33  inout  data
sdram_dq[1]        T4    LVCMOS33  inout  data
sdram_dq[2]        V4    LVCMOS33  inout  data
sdram_dq[3]        U5    LVCMOS33  inout  data
sdram_dq[4]        U6    LVCMOS33  inout  data
sdram_dq[5]        U4    LVCMOS33  inout  data
sdram_dq[6]        W4    LVCMOS33  inout  data
sdram_dq[7]        V6    LVCMOS33  inout  data
sdram_dq[8]        W5    LVCMOS33  inout  data
sdram_dq[9]        W6    LVCMOS33  inout  data
sdram_dq[10]       T3    LVCMOS33  inout  data
sdram_dq[11]       U3    LVCMOS33  inout  data
sdram_dq[12]       R3    LVCMOS33  inout  data
sdram_dq[13]       P3    LVCMOS33  inout  data
sdram_dq[14]       P2    LVCMOS33  inout  data
sdram_dq[15]       P1    LVCMOS33  inout  data

sdram_a[0]         AA22  LVCMOS33  out    data
sdram_a[1]         AA23  LVCMOS33  out    data
sdram_a[2]         AB24  LVCMOS33  out    data
sdram_a[3]         AA24  LVCMOS33  out    data
sdram_a[4]         AB25  LVCMOS33  out    data
sdram_a[5]         AA25  LVCMOS33  out    data
sdram_a[6]         AE25  LVCMOS33  out    data
sdram_a[7]         AD25  LVCMOS33  out    data
sdram_a[8]         AF25  LVCMOS33  out    data
sdram_a[9]         AE26  LVCMOS33  out    data
sdram_a[10]        AD26  LVCMOS33  out    data
sdram_a[11]        AC26  LVCMOS33  out    data
sdram_a[12]        AB26  LVCMOS33  out    data
sdram_cke          AA26  LVCMOS33  out    data

sdram_ras_n        P23   LVCMOS33  out    data
sdram_cas_n        P22   LVCMOS33  out    data
sdram_we_n         P21   LVCMOS33  out    data
sdram_dqm[2]       N23   LVCMOS33  out    data
sdram_dqm[3]       R23   LVCMOS33  out    data
sdram_dq[16]       T22   LVCMOS33  inout  data
sdram_dq[17]       R21   LVCMOS33  inout  data
sdram_dq[18]       T23   LVCMOS33  inout  data
sdram_dq[19]       V23   LVCMOS33  inout  data
sdram_dq[20]       U22   LVCMOS33  inout  data
sdram_dq[21]       U21   LVCMOS33  inout  data
sdram_dq[22]       U23   LVCMOS33  inout  data
sdram_dq[23]       W23   LVCMOS33  inout  data
sdram_dq[24]       V21   LVCMOS33  inout  data
sdram_dq[25]       W22   LVCMOS33  inout  data
sdram_dq[26]       W21   LVCMOS33  inout  data
sdram_dq[27]       T24   LVCMOS33  inout  data
sdram_dq[28]       U24   LVCMOS33  inout  data
sdram_dq[29]       R24   LVCMOS33  inout  data
sdram_dq[30]       P24   LVCMOS33  inout  data
sdram_dq[31]       P25   LVCMOS33  inout  data

rgmii_rxc          A12   LVCMOS25  in     clock
rgmii_rx_ctl       A10   LVCMOS25  in     data
rgmii_rxd[0]       A11   LVCMOS25  in     data
rgmii_rxd[1]       C10   LVCMOS25  in     data
rgmii_rxd[2]       B10   LVCMOS25  in     data
rgmii_rxd[3]       E10   LVCMOS25  in     data

rgmii_txc          B13   LVCMOS25  out    data
rgmii_tx_ctl       B14   LVCMOS25  out    data
rgmii_txd[0]       A14   LVCMOS25  out    data
rgmii_txd[1]       A15   LVCMOS25  out    data
rgmii_txd[2]       D16   LVCMOS25  out    data
rgmii_txd[3]       E16   LVCMOS25  out    data
phy_mdc            B16   LVCMOS25  out    data
phy_mdio           C16   LVCMOS25  inout  data
phy_reset_n        A16   LVCMOS25  out    data
phy_int_n          A17   LVCMOS25  in     data
"""


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


EXPECTED_PORTS = (
    bus("link_clk_p", 4) + bus("link_data_p", 8) + bus("link_busy_p", 4)
    + ["osc_25m"]
    + bus("sdram_dq", 32) + bus("sdram_dqm", 4) + bus("sdram_a", 13) + bus("sdram_ba", 2)
    + ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke", "sdram_clk"]
    + ["rgmii_txc", "rgmii_tx_ctl"] + bus("rgmii_txd", 4)
    + ["rgmii_rxc", "rgmii_rx_ctl"] + bus("rgmii_rxd", 4)
    + ["phy_mdc", "phy_mdio", "phy_reset_n", "phy_int_n"]
)

CLOCKS_MHZ = {"osc_25m": 25, "rgmii_rxc": 125}
CLOCKS_MHZ.update({f"link_clk_p[{link}]": 200 for link in range(4)})

Placement = collections.namedtuple("Placement", "port pin standard direction role line")


class PlanError(Exception):
    pass


def parse_plan(text):
    plan = []
    errors = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 5:
            errors.append(f"line {number}: expected 5 fields, got {len(fields)}: {raw.strip()}")
            continue
        plan.append(Placement(*fields, number))
    return plan, errors


def load_device(path):
    with open(path) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise PlanError(f"package pin {name} has no PIO metadata")
        info = metadata[key]
        pins[name] = {
            "row": key[0], "col": key[1], "pio": key[2],
            "bank": info["bank"], "function": info.get("function", ""),
        }
    bottom = max(pin["row"] for pin in pins.values())
    right = max(pin["col"] for pin in pins.values())
    by_site = {}
    for name, pin in pins.items():
        if pin["row"] == 0:
            pin["edge"] = "top"
        elif pin["row"] == bottom:
            pin["edge"] = "bottom"
        elif pin["col"] == 0:
            pin["edge"] = "left"
        elif pin["col"] == right:
            pin["edge"] = "right"
        else:
            raise PlanError(f"pin {name} lies on no edge")
        by_site[(pin["row"], pin["col"], pin["pio"])] = name
    for pin in pins.values():
        partner = {"A": "B", "C": "D"}.get(pin["pio"])
        pin["complement"] = by_site.get((pin["row"], pin["col"], partner)) if partner else None
    return pins


def check(plan, pins):
    errors = []

    # ports
    expected = set(EXPECTED_PORTS)
    seen = collections.Counter(p.port for p in plan)
    for port in EXPECTED_PORTS:
        if seen[port] == 0:
            errors.append(f"port {port} is not placed")
        elif seen[port] > 1:
            errors.append(f"port {port} is placed {seen[port]} times")
    for port in sorted(set(seen) - expected):
        errors.append(f"port {port} is not a top-level port")

    # pins and standards
    owner = {}
    for placement in plan:
        where = f"line {placement.line}: {placement.port}"
        pin = pins.get(placement.pin)
        if pin is None:
            errors.append(f"{where}: pin {placement.pin} is not in {PACKAGE}")
            continue
        if placement.standard not in STANDARD_VCCIO:
            errors.append(f"{where}: unknown I/O standard {placement.standard}")
            continue
        if placement.direction not in ("in", "out", "inout"):
            errors.append(f"{where}: unknown direction {placement.direction}")
            continue
        used = [placement.pin]
        if placement.standard == "LVDS":
            if pin["pio"] not in ("A", "C") or pin["complement"] is None:
                errors.append(f"{where}: {placement.pin} is not the true pin of a differential pair")
            else:
                used.append(pin["complement"])
            if placement.direction == "inout":
                errors.append(f"{where}: LVDS port cannot be bidirectional")
            if placement.direction == "out" and (pin["pio"] != "A" or pin["bank"] not in LVDS_OUTPUT_BANKS):
                errors.append(f"{where}: {placement.pin} (bank {pin['bank']}, PIO {pin['pio']}) "
                              f"has no true LVDS driver")
        for name in used:
            if name in owner:
                errors.append(f"{where}: pin {name} already used by {owner[name]}")
            else:
                owner[name] = placement.port

        bank = pin["bank"]
        if bank not in BANK_VCCIO:
            errors.append(f"{where}: bank {bank} has no VCCIO in the plan")
        elif BANK_VCCIO[bank] != STANDARD_VCCIO[placement.standard]:
            errors.append(f"{where}: {placement.standard} in bank {bank} at {BANK_VCCIO[bank]} V")

        # clock inputs
        function = pin["function"]
        if placement.role == "clock":
            if not re.fullmatch(r"PCLKT\d_\d", function):
                errors.append(f"{where}: clock input on {placement.pin} ({function or 'no clock function'}), "
                              f"not a PCLKT pin")
        elif placement.role == "pll_reference":
            if not re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", function):
                errors.append(f"{where}: PLL reference on {placement.pin} ({function or 'no clock function'}), "
                              f"not a PLL input")
        elif placement.role != "data":
            errors.append(f"{where}: unknown role {placement.role}")
        if placement.port in CLOCKS_MHZ and placement.role == "data":
            errors.append(f"{where}: clock port placed with role data")

    # every link clock and its lanes share one bank, so one edge clock serves them
    for link in range(4):
        ports = [f"link_clk_p[{link}]", f"link_data_p[{2 * link}]", f"link_data_p[{2 * link + 1}]"]
        banks = {pins[p.pin]["bank"] for p in plan if p.port in ports and p.pin in pins}
        if len(banks) > 1:
            errors.append(f"link {link}: clock and lanes span banks {sorted(banks)}")
    return errors


def bank_tables(plan, pins):
    total = collections.Counter(pin["bank"] for pin in pins.values())
    used = collections.Counter()
    for placement in plan:
        pin = pins[placement.pin]
        used[pin["bank"]] += 2 if placement.standard == "LVDS" else 1
    edges = collections.defaultdict(collections.Counter)
    for pin in pins.values():
        edges[pin["edge"]][pin["bank"]] += 1
    return total, used, edges


def write_lpf(path, plan, pins):
    groups = [
        ("links", lambda p: p.port.startswith("link_")),
        ("oscillator", lambda p: p.port == "osc_25m"),
        ("sdram", lambda p: p.port.startswith("sdram_")),
        ("ethernet phy", lambda p: p.port.startswith(("rgmii_", "phy_"))),
    ]
    lines = ["# generated by flow/pinplan.py from the Trellis database, do not edit", ""]

    lines.append("# bank supplies")
    for bank in sorted(BANK_VCCIO):
        lines.append(f"BANK {bank} VCCIO {BANK_VCCIO[bank]};")
    lines.append("")

    lines.append("# clocks")
    for port, mhz in CLOCKS_MHZ.items():
        lines.append(f'FREQUENCY PORT "{port}" {mhz} MHZ;')

    for title, member in groups:
        lines.append("")
        lines.append(f"# {title}")
        for placement in (p for p in plan if member(p)):
            name = placement.port
            lines.append(f'LOCATE COMP "{name}" SITE "{placement.pin}";')
            lines.append(f'IOBUF PORT "{name}" IO_TYPE={placement.standard};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def negative_name(port):
    return port.replace("_p[", "_n[")


def write_rst(path, plan, pins):
    total, used, edges = bank_tables(plan, pins)
    lines = [".. generated by flow/pinplan.py from the Trellis database, do not edit", ""]

    lines += ["Package pins by edge and bank", "^^^^^^^^^^^^^^^^^^^^^^^^^^^^^", ""]
    rows = []
    for edge in ("left", "right", "top", "bottom"):
        counts = edges[edge]
        detail = ", ".join(f"bank {bank}: {counts[bank]}" for bank in sorted(counts))
        rows.append((edge, detail, sum(counts.values())))
    rows.append(("all", "", sum(total.values())))
    lines += table(("Edge", "Banks", "Pins"), rows) + [""]

    lines += ["Bank use", "^^^^^^^^", ""]
    rows = []
    for bank in sorted(total):
        vccio = f"{BANK_VCCIO[bank]} V" if bank in BANK_VCCIO else "configuration"
        rows.append((bank, vccio, total[bank], used[bank], total[bank] - used[bank]))
    rows.append(("all", "", sum(total.values()), sum(used.values()), sum(total.values()) - sum(used.values())))
    lines += table(("Bank", "VCCIO", "Pins", "Used", "Free"), rows) + [""]

    lines += ["Pin assignment", "^^^^^^^^^^^^^^", ""]
    rows = []
    for placement in plan:
        pin = pins[placement.pin]
        complement = pin["complement"] if placement.standard == "LVDS" else ""
        negative = negative_name(placement.port) if placement.standard == "LVDS" else ""
        function = pin["function"] or ""
        rows.append((placement.port, placement.pin, negative, complement, placement.standard,
                     placement.direction, pin["bank"], f"PIO{pin['pio']} R{pin['row']}C{pin['col']}",
                     function))
    header = ("Port", "Pin", "Board net N", "Pin N", "Standard", "Dir", "Bank", "Site", "Function")
    lines += table(header, [tuple(cell if cell != "" else "--" for cell in row) for row in rows])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def report(plan, pins):
    total, used, edges = bank_tables(plan, pins)
    for edge in ("left", "right", "top", "bottom"):
        counts = edges[edge]
        detail = " ".join(f"{bank}:{counts[bank]}" for bank in sorted(counts))
        print(f"edge {edge:6s} {sum(counts.values()):3d} pins  banks {detail}")
    for bank in sorted(total):
        print(f"bank {bank}  {total[bank]:2d} pins  {used[bank]:2d} used")
    print(f"pins {sum(total.values())}, used {sum(used.values())}, ports {len(plan)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=IODB)
    parser.add_argument("--plan", help="read the placement table from this file instead of the built-in one")
    parser.add_argument("--lpf", default="constraints/pins.lpf")
    parser.add_argument("--rst", default="doc/generated/pins_table.rst")
    parser.add_argument("--check-only", action="store_true")
    args = parser.parse_args()

    try:
        pins = load_device(args.iodb)
    except (OSError, KeyError, ValueError, PlanError) as error:
        print(f"pinplan: cannot read {args.iodb}: {error}", file=sys.stderr)
        return 2

    text = PLAN
    if args.plan:
        with open(args.plan) as handle:
            text = handle.read()
    plan, errors = parse_plan(text)
    errors += check(plan, pins)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        print(f"pinplan: {len(errors)} violations, nothing written", file=sys.stderr)
        return 1

    report(plan, pins)
    if args.check_only:
        return 0
    for path in (args.lpf, args.rst):
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    write_lpf(args.lpf, plan, pins)
    write_rst(args.rst, plan, pins)
    print(f"wrote {args.lpf} and {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
