# Pin plan and PLL settings

The pin plan was generated from the Trellis database and then placed, routed and packed with a
small design that uses every port and the shell's clocking primitives (ECLKSYNCB, CLKDIVF,
IDDRX2F, ODDRX1F, IDDRX1F and two EHXPLLL). The run fixed the memory PLL settings, confirmed the
PCLK and LVDS rules that the generator enforces, and showed that nextpnr does not check bank
voltages.

```
python3 flow/pinplan.py
python3 flow/tests/test_pinplan.py
flow/tests/pinplan_smoke.sh
```

Tools: yosys 0.69 with read_slang, nextpnr-ecp5 `--85k --package CABGA554 --speed 8 --seed 1`,
ecppack, ecppll from the same Trellis installation.

## Memory PLL

`ecppll -i 25 -o 125 --clkout1 125 --phase1 90 --clkout2 50` picks the VCO nearest 600 MHz for the
primary output and cannot reach 50 MHz from it. The settings were recomputed by hand for a
500 MHz VCO, which divides to both 125 and 50 MHz, and nextpnr derives the expected frequencies
from them.

| Setting | ecppll | Committed |
|---|---|---|
| VCO | 625 MHz | 500 MHz |
| CLKI_DIV, CLKFB_DIV | 1, 5 | 1, 5 |
| CLKOP_DIV (clk_mem) | 5, 125 MHz | 4, 125 MHz |
| CLKOS_DIV (clk_mem_shift) | 5, 125 MHz | 4, 125 MHz, CPHASE 2, FPHASE 7 |
| CLKOS2_DIV (clk_ctrl) | 12, 52.08 MHz | 10, 50 MHz |

The core PLL is exactly what `ecppll -i 25 -o 90` returns (CLKI_DIV 5, CLKFB_DIV 18, CLKOP_DIV 7,
VCO 630 MHz).

```
Info:     Derived frequency constraint of 125.0 MHz for net clk_mem
Info:     Derived frequency constraint of 125.0 MHz for net clk_mem_shift
Info:     Derived frequency constraint of 50.0 MHz for net clk_ctrl
Info:     Derived frequency constraint of 90.0 MHz for net clk_core
Info:     Derived frequency constraint of 100.0 MHz for net g_link[3].sclk
Info: Promoted 'g_link[0].eclk' to bank 7 ECLK0.
Info: Promoted 'g_link[1].eclk' to bank 7 ECLK1.
Info: Promoted 'g_link[2].eclk' to bank 2 ECLK0.
Info: Promoted 'g_link[3].eclk' to bank 2 ECLK1.
Info: 	             CLKDIVF:       4/      4   100%
```

Left unplaced, nextpnr put `pll_mem` at X2/Y94/EHXPLL_LL (the dedicated input W2) and `pll_core` at
X1/Y4/EHXPLL_UL. With a `BEL` attribute naming the two sites the other way round, the bitstream
configuration moved the dividers to the other PLL tiles, so the attribute is honoured and the
smoke design now fixes both sites.

## Placement rules

| Placement | nextpnr | ecppack |
|---|---|---|
| committed LPF | routed | packed |
| busy output on B4 (bank 0, top) | routed | aborts, `no enum named 'BANK.DIFF_REF'` |
| busy output on C4 (bank 7, PIOC) | routed | fails, `cannot set OUTPUT_LVDS` |
| link clock on C2 (not PCLK) | `Unable to route edge clock source ... using dedicated routing` | not run |
| link clock on N5 (PCLKC, the complement) | same error | not run |
| RGMII receive clock on P26 (bank 3 at 3.3 V, no clock function) | routed | packed |

The rows for N5 and P26 were run by hand with the same commands and an edited LPF. They are not
part of `flow/tests/pinplan_smoke.sh`. The last row is accepted by both tools although the pin is in a 3.3 V bank and the port is
LVCMOS25, so the voltage and clock-pin rules rest on the generator alone. Its checks reject that
case ("LVCMOS25 in bank 3 at 3.3 V").

## Checks seen failing

`python3 flow/pinplan.py --plan <plan with link_busy_p[0] on B4>` exits 1 and writes nothing:

```
pinplan: line 5: link_busy_p[0]: B4 (bank 0, PIO A) has no true LVDS driver
pinplan: 1 violations, nothing written
```

`flow/tests/test_pinplan.py` against a copy of the generator whose LVDS-output check ignores the
PIO letter fails on the planted case:

```
FAIL: test_each_bad_plan_fails (__main__.BadPlan.test_each_bad_plan_fails) [lvds output on C pin]
test_pinplan: 4 passed, 1 failed
```

`flow/tests/pinplan_smoke.sh` on a copy of the tree whose LPF moves `link_busy_p[0]` to B4:

```
FAIL good
pinplan_smoke: 3 passed, 1 failed
```

## Not checked

The smoke design has no timing intent, so its Fmax figures mean nothing for the shell. The CLKOS
phase of 78.75 degrees is not reported by any tool. The I/O timing budgets use assumed device
figures, and the DELAYG values for the RGMII and link inputs wait for the placed shell.
