# TPC sector reduction image

FPGA image for a TPC sector reduction board: four front-end links of clusters in, reduced events
out over gigabit Ethernet. One SystemVerilog source builds two variants on an LFE5U-85F, speed
grade 8, CABGA554: A (track-model compression) and B (region selection). The specification is in
`doc/` (reStructuredText, start at `doc/index.rst`).

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, test plan |
| `model/` | bit-exact reference model (C++17), its unit tests and tools, protocol models |
| `rtl/` | SystemVerilog of the image |
| `tb/` | testbenches and simulation models |
| `tests/cases/` | test inputs written by the project (nominal mix parameters and seeds) |
| `tests/fixtures/` | files taken from elsewhere |
| `constraints/` | pin and timing constraints |
| `flow/` | synthesis, place and route scripts |
| `runs/` | run records with report excerpts |

`build/` holds every generated file. It is not committed and can be a link to a cache folder.

## Build and test

The test command is `make test`, which `.ci/run` calls.

## Status

Work in progress. See the status section below once results exist.
