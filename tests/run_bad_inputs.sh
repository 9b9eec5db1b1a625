#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh
# Own checks against inputs that must fail
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
scratch=$build/bad_inputs
mkdir -p "$scratch"
failures=0

# expect_fail NAME TEXT COMMAND...: the command must exit non-zero and print TEXT
expect_fail() {
  local name=$1 text=$2
  shift 2
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "FAIL $name: the check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$text" "$scratch/$name.log"; then
    echo "FAIL $name: the check failed without '$text'"
    failures=$((failures + 1))
  else
    echo "ok   $name"
  fi
}

# Slice floorplan: a layout with SRAMs, pins and keep-outs out of place
expect_fail slice_floorplan "check_floorplan: " \
  env DEF=tests/cases/sf_slice_bad_floorplan.def openroad -exit flow/check_floorplan.tcl

# Top floorplan: one slice turned upside down
sed -E 's/^(\s*- u_slice_3 sf_slice \+ [A-Z]+ \( -?[0-9]+ -?[0-9]+ \)) N ;/\1 FS ;/' \
  "$build/argus_sf/place/placed.def" > "$scratch/top_flipped.def"
expect_fail top_floorplan "u_slice_3 is MX" \
  env DEF="$scratch/top_flipped.def" SLICE_LEF="$build/sf_slice/views/sf_slice.lef" \
  openroad -exit flow/check_floorplan_top.tcl

# Top equivalence: the first synthesized AND2 of the final netlist made an OR2
mkdir -p "$scratch/top_or2/final"
rm -rf "$scratch/top_or2/synth" "$scratch/top_or2/equivalence"
cp -r "$build/argus_sf/synth" "$scratch/top_or2/synth"
perl -pe '$n += s/^ AND2x2_ASAP7_75t_R (_\d+_) / OR2x2_ASAP7_75t_R $1 / if !$n' \
  "$build/argus_sf/final/final.v" > "$scratch/top_or2/final/final.v"
expect_fail top_equivalence "equivalence of argus_sf: not proved" \
  make -s equivalence-argus_sf TOP="$scratch/top_or2" \
  -o "$scratch/top_or2/final/final.v" -o "$scratch/top_or2/synth/argus_sf.v"

# Block power: a bench whose runs pass but leave no dump
expect_fail power_block_no_dump "left no dump" \
  python3 scripts/power_ratios_block.py --analyzer sta --out "$scratch/power_block" \
  --bench "sh -c 'echo FIGURE steady_from_ns 100; echo FIGURE steady_to_ns 200; echo BENCH PASS' bench" \
  --top-netlist "$build/argus_sf/final/final.v" --top-spef "$build/argus_sf/final/final.spef" \
  --top-sdc constraints/argus_sf.func.sdc \
  --slice-netlist "$build/sf_slice/final/final.v" --slice-spef "$build/sf_slice/final/final.spef" \
  --slice-sdc constraints/sf_slice.func.sdc --slice-liberty "$build/sf_slice/views/sf_slice_typical.lib" \
  --liberty "$build/lib/fakeram7_64x256.lib"

# Gated flops: the slice netlist with its clock gates turned into buffers
sed 's/ICGx\([0-9]\)/BUFx\1/g' "$build/sf_slice/final/final.v" > "$scratch/ungated.v"
expect_fail gated_flops "below 92" \
  python3 scripts/netlist_share.py --min-gated 92 "$scratch/ungated.v"

# SLVT share: every cell of the slice netlist renamed to its SLVT flavour
sed 's/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/g' "$build/sf_slice/final/final.v" > "$scratch/all_slvt.v"
expect_fail slvt_share "above 25" \
  python3 scripts/netlist_share.py --max-slvt 25 "$scratch/all_slvt.v"

# Pending gate: a listed check that passes, and an unlisted one that fails
expect_fail pending_listed_pass "still lists it" \
  bash scripts/pending_gate.sh flat_timing true
expect_fail pending_unlisted_fail "broken check" \
  bash scripts/pending_gate.sh no_such_row sh -c 'echo broken check; exit 1'

if [ "$failures" -ne 0 ]; then
  echo "bad inputs: $failures checks did not fail as they must"
  exit 1
fi
echo "bad inputs: every check failed as it must"
