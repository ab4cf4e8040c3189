#!/usr/bin/env python3
"""Reset-crossing check of a flat generic netlist written by flow/reset_netlist.tcl."""
import argparse
import collections
import json
import re
import sys

# clocks of the clock plan and the net that carries each; a register's clock is traced back to its
# source (PLL output, clock divider, edge clock buffer or input pad) and named after the net of
# the plan that has the same source
CLOCKS = {
    "clk_core": "clk_core",
    "clk_mem": "clk_mem",
    "clk_mem_shift": "clk_mem_shift",
    "clk_ctrl": "clk_ctrl",
    "clk_rx": "clk_rx",
    **{f"clk_link[{q}]": f"clk_link[{q}]" for q in range(4)},
    **{f"eclk_link[{q}]": f"g_link[{q}].receiver.io.eclk" for q in range(4)},
}

# domains and their clocks
DOMAINS = {
    "control": ["clk_ctrl"],
    "memory": ["clk_mem", "clk_mem_shift"],
    "receive": ["clk_rx"],
    "core": ["clk_core"],
    **{f"link {q}": [f"clk_link[{q}]", f"eclk_link[{q}]"] for q in range(4)},
}

# domain resets: the nets that the reset logic hands to each domain, and the clock that releases
# each. The SDRAM reset is the memory reset asserted on clk_mem as well.
RESETS = [
    ("reset_ctrl", "control", "clk_ctrl"),
    ("reset_mem", "memory", "clk_mem"),
    ("reset_sdram", "memory", "clk_mem"),
    ("reset_rx", "receive", "clk_rx"),
    ("reset_core", "core", "clk_core"),
    *[(f"g_link[{q}].receiver.fabric.link_reset_active", f"link {q}", f"clk_link[{q}]") for q in range(4)],
    # the deserializer and divider reset changes only while the monitor holds the edge clock stopped
    *[(f"divider_reset[{q}]", f"link {q}", "clk_ctrl") for q in range(4)],
]

# resets asserted only from configuration to their first release: the clock monitors' start-up
# reset comes from a register without reset that is only ever set
CONFIGURATION_RESETS = ["startup_reset"]

# registers of one domain that set or clear registers of another domain asynchronously, each with
# the domain it acts in. A link reader's closing flag rises only after the clock monitor has found
# the link clock stopped, and sets the framer's synchronizer so that the framer sees it when the
# clock returns; the registers it sets carry it as a reset of that link domain.
ASYNC_CONTROLS = [(f"g_link[{q}].receiver.fabric.reader.closing", f"link {q}") for q in range(4)]

# clock-loss sources: signals that may assert a domain reset between that domain's clock edges,
# because they assert it only while its clock is stopped or out of lock. Any other request must
# enter the reset synchronizer's data input. The asynchronous controls above are taken the same way.
CLOCK_LOSS = [
    ("pll_core_locked", "core", "clk_core is unusable while pll_core is out of lock"),
    ("pll_mem_locked", "memory", "clk_mem is unusable while pll_mem is out of lock"),
    ("pll_mem_locked", "control", "clk_ctrl comes from pll_mem as well"),
    ("rx_present", "receive", "falls only when the receive monitor's timeout finds clk_rx stopped"),
    *[(f"clock_absent[{q}]", f"link {q}", f"set only when the link monitor's timeout finds clk_link[{q}] stopped")
      for q in range(4)],
]

# flip-flop cells: data-side ports and asynchronous ports
FLIP_FLOPS = {
    "$dff": ([], []),
    "$dffe": (["EN"], []),
    "$adff": ([], ["ARST"]),
    "$adffe": (["EN"], ["ARST"]),
    "$sdff": (["SRST"], []),
    "$sdffe": (["SRST", "EN"], []),
    "$sdffce": (["SRST", "EN"], []),
    "$dffsr": ([], ["SET", "CLR"]),
    "$dffsre": (["EN"], ["SET", "CLR"]),
    "$aldff": ([], ["ALOAD", "AD"]),
    "$aldffe": (["EN"], ["ALOAD", "AD"]),
}

# vendor cells: clock outputs, registers (clock, data ports, asynchronous ports, outputs, other clocks)
# and combinational paths
CLOCK_OUTPUTS = {
    "EHXPLLL": {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"},
    "CLKDIVF": {"CDIVX"},
    "ECLKSYNCB": {"ECLKO"},
}
IO_REGISTERS = {
    "IDDRX1F": ("SCLK", ["D"], ["RST"], ["Q0", "Q1"], []),
    "IDDRX2F": ("SCLK", ["D", "ALIGNWD"], ["RST"], ["Q0", "Q1", "Q2", "Q3"], ["ECLK"]),
    "ODDRX1F": ("SCLK", ["D0", "D1"], ["RST"], ["Q"], []),
}
PASS_THROUGH = {"DELAYG": ("A", "Z")}
IGNORED = {"$scopeinfo"}

BITWISE = {"$not", "$pos", "$and", "$or", "$xor", "$xnor"}
PREFIX = {"$add", "$sub", "$neg", "$mul"}
# other coarse cells without state, modelled with every output bit depending on every input bit
COMBINATIONAL = BITWISE | PREFIX | {
    "$mux", "$bwmux", "$pmux", "$bmux", "$demux", "$tribuf", "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$eq", "$ne", "$eqx",
    "$nex", "$lt", "$le", "$ge", "$gt", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div",
    "$mod", "$divfloor", "$modfloor", "$pow", "$bweqx", "$lut", "$sop", "$concat", "$slice",
}


class NetlistError(Exception):
    pass


def parameter(cell, name, default=0):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    if isinstance(value, int):
        return value
    return int(value, 2) if re.fullmatch(r"[01]+", value) else default


def parameter_bits(cell, name, count):
    value = cell["parameters"].get(name, "")
    if isinstance(value, int):
        value = format(value, "b")
    value = value.rjust(count, "0")
    return [value[len(value) - 1 - i] == "1" for i in range(count)]


class Register:
    def __init__(self, name, kind, clock, groups, asynchronous, outputs, extra_clocks=()):
        self.name = name
        self.kind = kind
        self.clock = clock
        # (label, data-side bits) per output bit or write port
        self.groups = groups
        self.asynchronous = [bit for bit in asynchronous if isinstance(bit, int)]
        self.outputs = outputs
        self.extra_clocks = list(extra_clocks)


class Netlist:
    def __init__(self, path, top):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise NetlistError(f"cannot read {path}: {error}")
        if top not in design.get("modules", {}):
            raise NetlistError(f"{path}: no module {top}")
        module = design["modules"][top]
        for name, cell in module["cells"].items():
            definition = design["modules"].get(cell["type"])
            if definition is not None and "blackbox" not in definition.get("attributes", {}):
                raise NetlistError(f"{path}: {top} is not flat, {name} is a {cell['type']}")

        self.names = collections.defaultdict(list)
        self.net_bits = {}
        self.async_reg = set()
        for name, net in module["netnames"].items():
            self.net_bits[name] = net["bits"]
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names[bit].append((name, offset + index if len(net["bits"]) > 1 else None))
            if str(net.get("attributes", {}).get("async_reg", "0")).strip("0") not in ("", "false"):
                self.async_reg.update(bit for bit in net["bits"] if isinstance(bit, int))

        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        # driver of every bit: ("comb", inputs), ("register", register), ("clock", source),
        # ("source", description) for outputs that carry no reset
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = []
        self.by_cell = {}
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, cell["type"], port))
            self.add_cell(name, cell)

    def drive(self, bit, driver):
        if not isinstance(bit, int):
            return
        if bit in self.driver or bit in self.ports:
            raise NetlistError(f"bit {self.describe(bit)} has two drivers")
        self.driver[bit] = driver

    def add_cell(self, name, cell):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in IGNORED:
            return
        if kind in FLIP_FLOPS:
            data_ports, async_ports = FLIP_FLOPS[kind]
            shared = [bit for port in data_ports for bit in connections[port]]
            asynchronous = [bit for port in async_ports for bit in connections[port]]
            label = name[len("$driver$"):] if name.startswith("$driver$") else None
            outputs = connections["Q"]
            groups = [(bit, [connections["D"][index]] + shared) for index, bit in enumerate(outputs)]
            register = Register(label, "flip-flop", connections["CLK"][0], groups, asynchronous, outputs)
            self.add_register(register)
            self.by_cell[name] = register
        elif kind == "$mem_v2":
            self.add_memory(name, cell)
        elif kind in IO_REGISTERS:
            clock, data_ports, async_ports, output_ports, extra = IO_REGISTERS[kind]
            data = [bit for port in data_ports for bit in connections[port]]
            outputs = [connections[port][0] for port in output_ports]
            groups = [(bit, data) for bit in outputs]
            register = Register(name, kind, connections[clock][0], groups,
                                [bit for port in async_ports for bit in connections[port]], outputs,
                                [connections[port][0] for port in extra])
            self.add_register(register)
        elif kind in CLOCK_OUTPUTS:
            for port, bits in connections.items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if port in CLOCK_OUTPUTS[kind]:
                            self.drive(bit, ("clock", f"{name}.{port}"))
                        else:
                            self.drive(bit, ("source", f"{name}.{port}"))
        elif kind in PASS_THROUGH:
            source, target = PASS_THROUGH[kind]
            self.drive(connections[target][0], ("comb", [connections[source][0]]))
        elif kind in COMBINATIONAL:
            for bit, inputs in combinational(cell):
                self.drive(bit, ("comb", [b for b in inputs if isinstance(b, int)]))
        else:
            raise NetlistError(f"cell {name} of type {kind} is not modelled")

    def add_register(self, register):
        self.registers.append(register)
        for bit in register.outputs:
            self.drive(bit, ("register", register))

    def add_memory(self, name, cell):
        connections = cell["connections"]
        memory = cell["parameters"].get("MEMID", name).lstrip("\\")
        width = parameter(cell, "WIDTH")
        address = parameter(cell, "ABITS")
        reads = parameter(cell, "RD_PORTS")
        writes = parameter(cell, "WR_PORTS")
        read_clocked = parameter_bits(cell, "RD_CLK_ENABLE", reads)
        write_clocked = parameter_bits(cell, "WR_CLK_ENABLE", writes)
        transparent = parameter_bits(cell, "RD_TRANSPARENCY_MASK", reads * writes)

        def write_inputs(port):
            return (connections["WR_EN"][port * width:(port + 1) * width]
                    + connections["WR_ADDR"][port * address:(port + 1) * address]
                    + connections["WR_DATA"][port * width:(port + 1) * width])

        for port in range(writes):
            if not write_clocked[port]:
                raise NetlistError(f"memory {memory} has an unclocked write port")
            register = Register(f"{memory} write port {port}", "memory write", connections["WR_CLK"][port],
                                [(None, write_inputs(port))], [], [])
            self.registers.append(register)

        for port in range(reads):
            addresses = connections["RD_ADDR"][port * address:(port + 1) * address]
            outputs = connections["RD_DATA"][port * width:(port + 1) * width]
            if not read_clocked[port]:
                for bit in outputs:
                    self.drive(bit, ("comb", [b for b in addresses if isinstance(b, int)]))
                continue
            shared = addresses + [connections["RD_EN"][port], connections["RD_SRST"][port]]
            for write in range(writes):
                if transparent[port * writes + write]:
                    shared += write_inputs(write)
            groups = [(bit, shared) for bit in outputs]
            register = Register(f"{memory} read port {port}", "memory read", connections["RD_CLK"][port],
                                groups, [connections["RD_ARST"][port]], outputs)
            self.add_register(register)

    def describe(self, bit):
        """Name of a bit: the shallowest public net that holds it."""
        if bit in self.ports:
            return self.ports[bit]
        names = [(name, index) for name, index in self.names.get(bit, []) if not name.startswith("$")]
        if not names:
            return None
        name, index = min(names, key=lambda item: (item[0].count("."), len(item[0]), item[0]))
        return name if index is None else f"{name}[{index}]"

    def register_label(self, register, bit):
        if register.kind in ("memory read", "memory write") or bit is None:
            return register.name
        if register.name is not None:
            for name, index in self.names.get(bit, []):
                if name == register.name:
                    return name if index is None else f"{name}[{index}]"
        return self.describe(bit) or register.name or f"bit {bit}"


def combinational(cell):
    """Yield (output bit, input bits) of a coarse cell, bit by bit where the cell allows it."""
    kind = cell["type"]
    connections = cell["connections"]
    directions = cell["port_directions"]
    inputs = [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]
    outputs = [bit for port, bits in connections.items() if directions.get(port) == "output" for bit in bits]

    def extended(port, index):
        bits = connections.get(port, [])
        if index < len(bits):
            return [bits[index]]
        if bits and parameter(cell, port + "_SIGNED"):
            return [bits[-1]]
        return []

    if kind in BITWISE:
        for index, bit in enumerate(connections["Y"]):
            yield bit, extended("A", index) + extended("B", index)
    elif kind in PREFIX:
        for index, bit in enumerate(connections["Y"]):
            yield bit, connections["A"][:index + 1] + connections.get("B", [])[:index + 1]
    elif kind == "$mux":
        select = connections["S"][0]
        for index, bit in enumerate(connections["Y"]):
            if select == "0":
                yield bit, [connections["A"][index]]
            elif select == "1":
                yield bit, [connections["B"][index]]
            else:
                yield bit, [connections["A"][index], connections["B"][index], select]
    elif kind == "$bwmux":
        for index, bit in enumerate(connections["Y"]):
            yield bit, [connections["A"][index], connections["B"][index], connections["S"][index]]
    elif kind == "$pmux":
        width = len(connections["Y"])
        cases = len(connections["S"])
        for index, bit in enumerate(connections["Y"]):
            yield bit, ([connections["A"][index]] + [connections["B"][case * width + index] for case in range(cases)]
                        + connections["S"])
    elif kind == "$bmux":
        width = len(connections["Y"])
        cases = len(connections["A"]) // width
        for index, bit in enumerate(connections["Y"]):
            yield bit, [connections["A"][case * width + index] for case in range(cases)] + connections["S"]
    elif kind == "$demux":
        width = len(connections["A"])
        for index, bit in enumerate(connections["Y"]):
            yield bit, [connections["A"][index % width]] + connections["S"]
    elif kind == "$tribuf":
        for index, bit in enumerate(connections["Y"]):
            yield bit, [connections["A"][index]] + connections["EN"]
    else:
        for bit in outputs:
            yield bit, inputs


class Plan:
    def __init__(self, clocks=None, domains=None, resets=None, configuration=None, controls=None,
                 clock_loss=None):
        self.clocks = CLOCKS if clocks is None else clocks
        self.domains = DOMAINS if domains is None else domains
        self.resets = RESETS if resets is None else resets
        self.configuration = CONFIGURATION_RESETS if configuration is None else configuration
        self.controls = ASYNC_CONTROLS if controls is None else controls
        self.clock_loss = CLOCK_LOSS if clock_loss is None else clock_loss


class Check:
    def __init__(self, netlist, plan):
        self.netlist = netlist
        self.plan = plan
        self.errors = []

    def error(self, message):
        self.errors.append(message)

    def label(self, register):
        return self.netlist.register_label(register, register.outputs[0] if register.outputs else None)

    def listed(self, registers):
        names = ", ".join(self.label(register) for register in registers[:5])
        return names + (f" and {len(registers) - 5} more" if len(registers) > 5 else "")

    def net_bit(self, net):
        """The one bit of a net given as name or name[index]."""
        bits = self.netlist.net_bits.get(net)
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if bits is None and match:
            whole = self.netlist.net_bits.get(match.group(1))
            index = int(match.group(2))
            bits = whole[index:index + 1] if whole and index < len(whole) else None
        if not bits or len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def clock_source(self, bit):
        """Trace a clock bit back through wires and buffers to its source."""
        netlist = self.netlist
        for _ in range(100):
            if not isinstance(bit, int):
                return None, f"constant {bit}"
            if bit in netlist.ports:
                return f"port {netlist.ports[bit]}", None
            driver = netlist.driver.get(bit)
            if driver is None:
                return None, "undriven"
            if driver[0] == "clock":
                return driver[1], None
            if driver[0] == "comb" and len(driver[1]) == 1:
                bit = driver[1][0]
                continue
            if driver[0] == "register":
                return None, f"output of register {netlist.register_label(driver[1], bit)}"
            return None, f"logic at {netlist.describe(bit) or 'an unnamed net'}"
        return None, "a loop"

    def classify_clocks(self):
        by_source = {}
        for clock, net in self.plan.clocks.items():
            bit = self.net_bit(net)
            if bit is None:
                self.error(f"clock {clock}: net {net} not found as one bit")
                continue
            source, reason = self.clock_source(bit)
            if source is None:
                self.error(f"clock {clock}: net {net} has no clock source ({reason})")
            elif source in by_source:
                self.error(f"clocks {by_source[source]} and {clock} have one source {source}")
            else:
                by_source[source] = clock
        self.clock_sources = {clock: source for source, clock in by_source.items()}

        self.clock_of = {}
        unclassified = collections.defaultdict(list)
        for register in self.netlist.registers:
            for bit in [register.clock] + register.extra_clocks:
                source, reason = self.clock_source(bit)
                clock = by_source.get(source)
                if clock is None:
                    unclassified[reason or f"source {source} is no clock of the plan"].append(register)
                elif bit == register.clock:
                    self.clock_of[register] = clock
        for reason, registers in sorted(unclassified.items()):
            self.error(f"unclassified clock of {len(registers)} registers ({reason}): {self.listed(registers)}")

        self.clock_count = collections.Counter(self.clock_of.values())
        for clock in self.plan.clocks:
            if self.clock_count[clock] and not any(clock in clocks for clocks in self.plan.domains.values()):
                self.error(f"clock {clock} belongs to no domain")

    def comb_sources(self, bits, stop=frozenset()):
        """Bits where the combinational fan-in of bits begins: register outputs, ports, sources, stops."""
        netlist = self.netlist
        found = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = netlist.driver.get(bit)
            if bit in stop or driver is None or driver[0] != "comb":
                found.add(bit)
            else:
                stack.extend(driver[1])
        return found

    def source_registers(self, bits):
        registers = set()
        for bit in self.comb_sources(bits):
            driver = self.netlist.driver.get(bit)
            if driver and driver[0] == "register":
                registers.add(driver[1])
        return registers

    def seed_resets(self):
        """Mark the domain reset nets and find the registers that release them, whose asynchronous
        inputs are the clock-loss sources (PLL lock, clock presence)."""
        self.seeds = collections.defaultdict(set)
        self.reset_names = {}
        self.release_of = collections.defaultdict(set)
        self.release_sets = {}
        for net, domain, clock in self.plan.resets:
            bit = self.net_bit(net)
            if domain not in self.plan.domains:
                self.error(f"reset net {net}: no domain {domain}")
                continue
            if bit is None:
                self.error(f"domain {domain}: reset net {net} not found as one bit")
                continue
            self.seeds[bit].add(domain)
            self.reset_names[(bit, domain)] = net

            registers = self.source_registers([bit])
            if not registers:
                self.error(f"domain {domain}: reset net {net} is driven by no register")
            pending = [register for register in registers if register.asynchronous]
            while pending:
                register = pending.pop()
                for _, data in register.groups:
                    for source in self.source_registers(data):
                        if (source not in registers and source.asynchronous and source.clock == register.clock
                                and all(bit in self.netlist.async_reg for bit in source.outputs)):
                            registers.add(source)
                            pending.append(source)
                # a hold counter on the same clock that keeps the request up after a lock returns
                for source in self.source_registers(register.asynchronous):
                    if source not in registers and source.asynchronous and source.clock == register.clock:
                        registers.add(source)
                        pending.append(source)
            self.release_sets[net] = registers
            for register in registers:
                released = self.clock_of.get(register)
                if released is not None and released != clock:
                    self.error(f"domain {domain}: reset net {net} is released on {released}, not on {clock}")
                self.release_of[register].add(domain)

        self.control_bits = {}
        for net, domain in self.plan.controls:
            bit = self.net_bit(net)
            if domain not in self.plan.domains:
                self.error(f"asynchronous control {net}: no domain {domain}")
            elif bit is None:
                self.error(f"asynchronous control {net} not found as one bit")
            else:
                self.control_bits[bit] = (net, domain)
        controlled = collections.defaultdict(list)
        if self.control_bits:
            for register in self.netlist.registers:
                for bit in self.comb_sources(register.asynchronous) & self.control_bits.keys():
                    controlled[bit].append(register)
        for bit, (net, domain) in self.control_bits.items():
            if not controlled[bit]:
                self.error(f"asynchronous control {net} sets no register")
            for register in controlled[bit]:
                clock = self.clock_of.get(register)
                if clock not in self.plan.domains[domain]:
                    self.error(f"asynchronous control {net} sets {self.label(register)} "
                               f"on {clock}, outside domain {domain}")
                for output in register.outputs:
                    self.seeds[output].add(domain)

        # registers outside the release chains that a clock-loss source clears carry their own
        # domain's reset, as the registers set by an asynchronous control do
        self.loss_bits = collections.defaultdict(set)
        for net, domain, _ in self.plan.clock_loss:
            bit = self.net_bit(net)
            if domain not in self.plan.domains:
                self.error(f"clock-loss source {net}: no domain {domain}")
            elif bit is None:
                self.error(f"clock-loss source {net} of domain {domain} not found as one bit")
            else:
                self.loss_bits[bit].add(domain)
        if self.loss_bits:
            for register in self.netlist.registers:
                if register in self.release_of:
                    continue
                for bit in self.comb_sources(register.asynchronous) & self.loss_bits.keys():
                    clock = self.clock_of.get(register)
                    domains = [domain for domain in self.loss_bits[bit] if clock in self.plan.domains[domain]]
                    if not domains:
                        self.error(f"clock-loss source {self.netlist.describe(bit)} clears {self.label(register)} "
                                   f"on {clock}, outside domain {', '.join(sorted(self.loss_bits[bit]))}")
                    for output in register.outputs:
                        self.seeds[output].update(domains)

        self.configuration_bits = set()
        for net in self.plan.configuration:
            bit = self.net_bit(net)
            if bit is None:
                self.error(f"configuration reset {net} not found as one bit")
                continue
            self.configuration_bits.add(bit)
            for register in self.source_registers([bit]):
                if register.asynchronous:
                    self.error(f"configuration reset {net} comes from {self.label(register)}, "
                               f"which has an asynchronous input")

    def static_registers(self):
        """Registers that settle after configuration: no asynchronous input, and data from constants
        and other such registers only (a synchronizer with its reset tied off)."""
        static = set()
        changed = True
        candidates = [register for register in self.netlist.registers
                      if register.kind == "flip-flop" and not register.asynchronous]
        while changed:
            changed = False
            for register in candidates:
                if register in static:
                    continue
                sources = self.comb_sources([bit for _, data in register.groups for bit in data])
                if all((self.netlist.driver.get(bit) or ("",))[0] == "register"
                       and self.netlist.driver[bit][1] in static for bit in sources):
                    static.add(register)
                    changed = True
        return static

    def propagate(self):
        """Domain resets carried by every bit: a reset net itself, or the output of a register whose
        asynchronous set or clear is driven by a bit that carries one, through any logic."""
        netlist = self.netlist
        self.fanout = collections.defaultdict(list)
        for bit, driver in netlist.driver.items():
            if driver[0] == "comb":
                for source in driver[1]:
                    self.fanout[source].append(bit)
        for register in netlist.registers:
            for source in register.asynchronous:
                self.fanout[source].extend(register.outputs)
        self.carried = self.spread(self.seeds)

    def spread(self, seeds):
        carried = collections.defaultdict(frozenset)
        pending = collections.deque()
        for bit, keys in seeds.items():
            carried[bit] = frozenset(keys)
            pending.append(bit)
        while pending:
            bit = pending.popleft()
            value = carried[bit]
            for target in self.fanout.get(bit, ()):
                if not value <= carried[target]:
                    carried[target] = carried[target] | value
                    pending.append(target)
        return carried

    def source_name(self, bit):
        netlist = self.netlist
        driver = netlist.driver.get(bit)
        if bit in netlist.ports:
            return f"input {netlist.ports[bit]}"
        if driver and driver[0] == "register":
            return f"register {netlist.register_label(driver[1], bit)}"
        if driver and driver[0] in ("source", "clock"):
            return driver[1]
        return f"net {netlist.describe(bit) or bit}"

    def classify_resets(self):
        """Every asynchronous input of a register that releases no domain reset must come from
        domain resets, registers that carry one, configuration resets or constants."""
        netlist = self.netlist
        static = self.static_registers()
        stop = set(self.seeds) | self.configuration_bits | set(self.control_bits) | set(self.loss_bits)
        unclassified = collections.defaultdict(list)
        for register in netlist.registers:
            if register in self.release_of or not register.asynchronous:
                continue
            for bit in self.comb_sources(register.asynchronous, stop):
                driver = netlist.driver.get(bit)
                if bit in stop or self.carried[bit]:
                    continue
                if driver and driver[0] == "register" and driver[1] in static:
                    continue
                unclassified[self.source_name(bit)].append(register)
        for what, registers in sorted(unclassified.items()):
            self.error(f"unclassified reset source {what} at the asynchronous inputs of {len(registers)} "
                       f"registers: {self.listed(registers)}")

    def assertion_sources(self):
        """Sources that can assert each domain reset between its clock edges: the asynchronous inputs
        of its release registers, traced back to clock-loss sources, asynchronous controls,
        configuration resets and the release registers themselves. Any other source is a request
        from another domain."""
        stop = set(self.loss_bits) | self.configuration_bits | set(self.control_bits)
        used = set()
        self.foreign = {}
        for net, domain, _ in self.plan.resets:
            registers = self.release_sets.get(net)
            if registers is None:
                continue
            sources = []
            for bit in self.comb_sources([bit for register in registers for bit in register.asynchronous], stop):
                driver = self.netlist.driver.get(bit)
                if domain in self.loss_bits.get(bit, ()):
                    used.add((bit, domain))
                elif bit in self.configuration_bits:
                    pass
                elif bit in self.control_bits and self.control_bits[bit][1] == domain:
                    pass
                elif driver and driver[0] == "register" and driver[1] in registers:
                    pass
                else:
                    sources.append(self.source_name(bit))
            if sources:
                self.foreign[net] = (domain, sorted(set(sources)))

        for net, domain, _ in self.plan.clock_loss:
            bit = self.net_bit(net)
            if bit is not None and domain in self.loss_bits[bit] and (bit, domain) not in used:
                self.error(f"clock-loss source {net} asserts no reset of domain {domain}")

    def own_domain_violations(self, exempt):
        """Registers on the clocks of a reset asserted from another domain that do not take that reset
        but sample, through their data-side inputs, a bit that carries it."""
        seeds = collections.defaultdict(set)
        for net in self.foreign:
            seeds[self.net_bit(net)].add(net)
        self.own_seeds = seeds
        self.own_carried = self.spread(seeds)
        if not seeds:
            return []

        return self.sampled(exempt, self.own_carried,
                            lambda net, clock: clock in self.plan.domains[self.foreign[net][0]])

    def first_stages(self):
        """First stages of two-stage synchronizers: flip-flops on async_reg nets whose outputs feed only
        the data inputs of async_reg flip-flops on the same clock, and whose own data does not come
        from an async_reg flip-flop on that clock."""
        netlist = self.netlist

        def synchronizing(register):
            return (register is not None and register.kind == "flip-flop" and bool(register.outputs)
                    and all(bit in netlist.async_reg for bit in register.outputs))

        stages = set()
        for register in netlist.registers:
            if not synchronizing(register):
                continue
            following = True
            for bit in register.outputs:
                loads = netlist.loads.get(bit, [])
                following = following and bool(loads)
                for cell, _, port in loads:
                    target = netlist.by_cell.get(cell)
                    if port != "D" or not synchronizing(target) or target.clock != register.clock:
                        following = False
            preceding = any(
                synchronizing(self.driving_register(bit)) and self.driving_register(bit).clock == register.clock
                for _, data in register.groups for bit in data)
            if following and not preceding:
                stages.add(register)
        return stages

    def driving_register(self, bit):
        driver = self.netlist.driver.get(bit)
        return driver[1] if driver and driver[0] == "register" else None

    def path(self, bits, key, own=False):
        """One chain of named signals from a reset to one of bits. The key is a domain, or with own
        the name of a reset asserted from another domain."""
        netlist = self.netlist
        carried, seeds = (self.own_carried, self.own_seeds) if own else (self.carried, self.seeds)
        parent = {}
        queue = collections.deque()
        for bit in bits:
            if isinstance(bit, int) and key in carried[bit] and bit not in parent:
                parent[bit] = None
                queue.append(bit)
        start = None
        while queue:
            bit = queue.popleft()
            if key in seeds.get(bit, ()):
                start = bit
                break
            driver = netlist.driver.get(bit)
            if driver is None:
                continue
            previous = driver[1] if driver[0] == "comb" else driver[1].asynchronous if driver[0] == "register" else []
            for source in previous:
                if key in carried[source] and source not in parent:
                    parent[source] = bit
                    queue.append(source)
        chain = []
        bit = start
        while bit is not None:
            driver = netlist.driver.get(bit)
            if own and bit == start:
                name = key
            elif not own and (bit, key) in self.reset_names:
                name = self.reset_names[(bit, key)]
            elif driver and driver[0] == "register":
                name = netlist.register_label(driver[1], bit)
            else:
                name = netlist.describe(bit)
            if name and (not chain or chain[-1] != name):
                chain.append(name)
            bit = parent[bit]
        return chain

    def violations(self, exempt):
        return self.sampled(exempt, self.carried, lambda domain, clock: clock not in self.plan.domains[domain])

    def sampled(self, exempt, carried, counts):
        """Registers whose data-side inputs take a reset key that their asynchronous inputs do not,
        where counts(key, clock) holds, each with the bit groups that take it."""
        found = []
        for register in self.netlist.registers:
            clock = self.clock_of.get(register)
            if register in exempt or clock is None:
                continue
            own = frozenset().union(*(carried[bit] for bit in register.asynchronous))
            by_key = collections.defaultdict(list)
            for label, data in register.groups:
                taken = frozenset().union(*(carried[bit] for bit in data if isinstance(bit, int)))
                for key in taken - own:
                    if counts(key, clock):
                        by_key[key].append((label, data))
            for key, groups in sorted(by_key.items()):
                found.append((register, clock, key, groups))
        return found

    def run(self):
        self.classify_clocks()
        self.seed_resets()
        self.propagate()
        self.classify_resets()
        self.assertion_sources()
        exempt = self.first_stages()
        if not exempt:
            self.error("no first stage of a two-stage synchronizer found (async_reg flip-flops)")
        return exempt, self.violations(exempt), self.own_domain_violations(exempt)


def bit_range(labels):
    """Compress names such as a[0], a[1], a[2] into a[2:0]."""
    indexed = collections.defaultdict(list)
    plain = []
    for label in labels:
        match = re.fullmatch(r"(.*)\[(\d+)\]", label)
        if match:
            indexed[match.group(1)].append(int(match.group(2)))
        else:
            plain.append(label)
    parts = sorted(set(plain))
    for name, indices in sorted(indexed.items()):
        indices = sorted(set(indices))
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.extend(f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]" for low, high in reversed(runs))
    return ", ".join(parts)


def check(path, top="tmc_top", plan=None, out=sys.stdout):
    """Run the check on one netlist and print its findings; return 0 when it passes."""
    plan = plan or Plan()

    def say(line):
        print(line, file=out)

    try:
        netlist = Netlist(path, top)
        checker = Check(netlist, plan)
        exempt, found, own_found = checker.run()
    except NetlistError as error:
        say(f"reset_check: FAIL: {error}")
        return 1
    except (KeyError, IndexError, TypeError, ValueError) as error:
        say(f"reset_check: FAIL: {path}: unexpected netlist content ({type(error).__name__}: {error})")
        return 1

    say(f"reset_check: {path}, top {top}")
    say(f"reset_check: {len(netlist.registers)} registers and memory ports, "
        f"{len(exempt)} synchronizer first stages exempt")
    for clock in plan.clocks:
        source = checker.clock_sources.get(clock, "no source")
        say(f"clock   {clock:16} {source:40} {checker.clock_count[clock]} registers")
    for domain, clocks in plan.domains.items():
        nets = [net for net, owner, _ in plan.resets if owner == domain]
        say(f"domain  {domain:16} clocks {', '.join(clocks)}; resets {', '.join(nets)}")
    for net in plan.configuration:
        say(f"configuration reset {net}")
    for net, domain, reason in plan.clock_loss:
        say(f"clock-loss source {net} of {domain}: {reason}")

    crossings = collections.Counter()
    crossing_bits = collections.Counter()
    for register, clock, domain, groups in found:
        labels = [netlist.register_label(register, label) for label, _ in groups]
        chain = checker.path([bit for _, data in groups[:1] for bit in data], domain)
        share = f" ({len(groups)} of {len(register.groups)} bits)" if register.outputs else ""
        say(f"VIOLATION {bit_range(labels)}{share} clock {clock} reset {domain}: {' -> '.join(chain)}")
        crossings[(domain, clock)] += 1
        crossing_bits[(domain, clock)] += len(groups)
    for (domain, clock), count in sorted(crossings.items()):
        say(f"crossing {domain} reset into {clock}: {count} registers, {crossing_bits[(domain, clock)]} bits")

    for net, (domain, sources) in sorted(checker.foreign.items()):
        say(f"reset {net} of {domain} is asserted between clock edges by {', '.join(sources)}")
    within = collections.Counter()
    within_bits = collections.Counter()
    for register, clock, net, groups in own_found:
        labels = [netlist.register_label(register, label) for label, _ in groups]
        chain = checker.path([bit for _, data in groups[:1] for bit in data], net, own=True)
        share = f" ({len(groups)} of {len(register.groups)} bits)" if register.outputs else ""
        say(f"VIOLATION {bit_range(labels)}{share} clock {clock} own reset {net}: {' -> '.join(chain)}")
        within[(checker.foreign[net][0], net, clock)] += 1
        within_bits[(checker.foreign[net][0], net, clock)] += len(groups)
    for (domain, net, clock), count in sorted(within.items()):
        say(f"within {domain}: reset {net} into {clock}: {count} registers, {within_bits[(domain, net, clock)]} bits")

    for message in checker.errors:
        say(f"reset_check: FAIL: {message}")
    if found:
        registers = len({id(register) for register, _, _, _ in found})
        say(f"reset_check: FAIL: {registers} registers sample a reset of another domain that they do not take "
            f"({sum(crossing_bits.values())} bits)")
    if own_found:
        registers = len({id(register) for register, _, _, _ in own_found})
        say(f"reset_check: FAIL: {registers} registers sample their own domain's reset, asserted from another "
            f"domain between clock edges, without taking it ({sum(within_bits.values())} bits)")
    if checker.errors or found or own_found:
        return 1
    say("reset_check: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tmc_top")
    args = parser.parse_args()
    return check(args.netlist, args.top)


if __name__ == "__main__":
    sys.exit(main())
