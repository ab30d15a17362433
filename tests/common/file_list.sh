#!/usr/bin/env bash
# ----------------------------------------------------------------------
# file_list.sh    Sources of one check, package first
# ----------------------------------------------------------------------
# Usage: file_list.sh RTL_DIR BENCH.sv > FILES.f
set -euo pipefail

rtl=$1
bench=$2

echo "+incdir+tests/common"
echo "$rtl/mcr_pkg.sv"
ls "$rtl"/*.sv | grep -v '/mcr_pkg.sv$'
ls macros/*.v
echo tests/common/icg_model.sv
echo "$bench"
