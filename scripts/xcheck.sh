#!/usr/bin/env bash
# ----------------------------------------------------------------
# xcheck.sh  Four-state reset check of the RTL in Icarus
# ----------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/dft/xcheck
replacements=()

usage() {
  echo "usage: $0 [--out DIR] [--replace RTL_FILE=COPY]..." >&2
  exit 2
}

fail() {
  echo "XCHECK FAIL  $*"
  exit 1
}

while [[ $# -gt 0 ]]; do
  case $1 in
    --out)     out=$(realpath -ms "$2"); shift 2 ;;
    --replace) replacements+=("$2");    shift 2 ;;
    *)         usage ;;
  esac
done

# ================================================================
# Sources
# ================================================================

cd "$root"
mkdir -p "$out"

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl_files=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the file list from design.json"
macros=$(python3 -c 'import json; print("\n".join(json.load(open("design.json")).get("macros") or []))') ||
  fail "cannot read the macro list from design.json"

# A replacement stands in for one design file, for a deliberately broken copy.
for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  grep -qxF "$original" <<<"$rtl_files" || fail "$original is not a design file"
  rtl_files=$(sed "s|^$original\$|$copy|" <<<"$rtl_files")
  echo "xcheck: $original replaced by $copy"
done

sources=()
while read -r file; do
  sources+=("$file")
done <<<"$rtl_files"
sources+=(scripts/models/sg13g2_slgcp_1.v)
if [[ -n $macros ]]; then
  sources+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
  sources+=("$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  while read -r macro; do
    sources+=("$sram_models/$macro.v")
  done <<<"$macros"
fi
sources+=(scripts/xcheck_top.sv)

for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "source not found: $source"
done

# ================================================================
# Build and run
# ================================================================

# Icarus lists every constant part-select in an always_comb block as a
# "sorry" message; those are kept in the log only.
echo "xcheck: compiling ${#sources[@]} files with Icarus, log ${out#$root/}/compile.log"
iverilog -g2012 -DFUNCTIONAL -s xcheck_top -o "$out/xcheck.vvp" "${sources[@]}" >"$out/compile.log" 2>&1 ||
  fail "Icarus compile failed, see $out/compile.log"
grep -v "sorry: constant selects in always_\* processes" "$out/compile.log" || true

echo "xcheck: simulating, log ${out#$root/}/simulation.log"
status=0
vvp -n "$out/xcheck.vvp" >"$out/simulation.log" 2>&1 || status=$?
grep "^XCHECK" "$out/simulation.log" || true

verdict=$(grep "^XCHECK \(PASS\|FAIL\)" "$out/simulation.log" | tail -n 1 || true)
[[ $status -eq 0 ]] || fail "simulation exit $status, see $out/simulation.log"
case $verdict in
  "XCHECK PASS") exit 0 ;;
  "")            fail "simulation ended without a verdict, see $out/simulation.log" ;;
  *)             exit 1 ;;
esac
