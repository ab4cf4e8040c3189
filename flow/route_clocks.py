# nextpnr pre-route script: the clock constraints of the LPF again, on the global buffer nets.
# A placed netlist that is loaded for routing alone keeps its clocks on the promoted nets
# ($glbnet$...), which carry no constraint, so the router would time them at its default.
import os
import re

lpf = os.environ.get("ROUTE_LPF", "constraints/tmc.lpf")
frequency = re.compile(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
constrained = 0

with open(lpf) as handle:
    for line in handle:
        match = frequency.match(line)
        if not match:
            continue
        name, mhz = match.group(1), float(match.group(2))
        for candidate in ("$glbnet$" + name, "$glbnet$" + name + "$TRELLIS_IO_IN", name + "$TRELLIS_IO_IN", name):
            if candidate in ctx.nets:
                ctx.addClock(candidate, mhz)
                constrained += 1

if constrained == 0:
    raise RuntimeError(f"route_clocks: no clock of {lpf} found among the nets")
print(f"route_clocks: {constrained} clock nets constrained from {lpf}")
