#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
export TMPDIR=/tmp

coder="rtl/core/a_coder_tables.sv rtl/core/a_coder_rebuild.sv rtl/core/a_coder_assign.sv rtl/core/a_packer.sv rtl/core/a_coder.sv"

verilator --lint-only -Wall runs/ooc_variant_a/lint.vlt $(cat flow/ooc/a_fit.f) --top-module a_fit
verilator --lint-only -Wall runs/ooc_variant_a/lint.vlt $(cat flow/ooc/a_fit.f) $coder rtl/core/variant_a.sv \
  --top-module variant_a

make refmodel
build/model/bin/gen_a_tables --check rtl/core/a_tables.sv

make -f flow/ooc/ooc.mk ooc UNIT=a_fit BUILD=build/a_fit_rtl OOC_SEEDS="1 2"
