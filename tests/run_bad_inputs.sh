#!/usr/bin/env bash
# ============================================================================
# run_bad_inputs.sh
# Own checks against inputs that must fail
# ============================================================================
set -uo pipefail

build=${BUILD:-build}
# The released top, whose activity and views the own checks read
top=${CHECK_TOP:-$build/argus_sf_eco1}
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

# Gate-level activity: a bench whose runs pass but leave no dump
kit_liberty=$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_TT_nldm_*.lib*)
expect_fail activity_no_dump "no dump written" \
  python3 scripts/gate_activity.py --out "$scratch/activity" \
  --top-netlist "$build/argus_sf/final/final.v" --slice-netlist "$build/sf_slice/final/final.v" \
  --liberty $kit_liberty --model tb/models/icg_cell_model.sv --model tb/models/ao21_cell_model.sv \
  --sram-model tb/models/fakeram7_64x256.sv --sources rtl/sf_pkg.sv tb/argus_sf_tb.sv \
  --simulator "sh -c 'echo FIGURE steady_from_ns 100; echo FIGURE steady_to_ns 200; echo BENCH PASS' bench"

# Block power: every workload's activity with the cells named _N_ renamed in
# the dump, so that most pins of each level find no value
mkdir -p "$scratch/power_activity"
perl -pe 's/^(\$scope module _\d+_) \$end/$1x \$end/ unless $done; $done = 1 if /^\$enddefinitions/' \
  "$build/activity/idle.vcd" > "$scratch/power_activity/renamed.vcd"
python3 -c 'import json, os, sys
record = json.load(open(sys.argv[1]))
for item in record["workloads"].values():
    item.update(file="renamed.vcd", bytes=os.path.getsize(sys.argv[2] + "/renamed.vcd"))
json.dump(record, open(sys.argv[2] + "/activity.json", "w"))' "$build/activity/activity.json" "$scratch/power_activity"
expect_fail power_block_annotation "pins annotated, below 95" \
  python3 scripts/power_ratios_block.py --activity "$scratch/power_activity" \
  --analyzer "sta -no_init -no_splash -exit" --out "$scratch/power_block" \
  --top-netlist "$top/final/final.v" --top-spef "$top/final/final.spef" \
  --top-sdc constraints/argus_sf.func.sdc \
  --slice-netlist "$build/sf_slice/final/final.v" --slice-spef "$build/sf_slice/views_signoff/sf_slice.spef" \
  --slice-sdc constraints/sf_slice.func.sdc --slice-liberty "$build/sf_slice/views_signoff/sf_slice_typical.lib" \
  --liberty $kit_liberty "$build/lib/fakeram7_64x256.lib"

# IR budget: a sign-off report whose drop of VDD is not in the stated form
mkdir -p "$scratch/ir_unparsed"
cat > "$scratch/ir_unparsed/report.json" <<'REPORT'
{"top": "argus_sf", "checks": {
  "power": {"items": [{"name": "total", "text": "89.04 mW on the run test=full_load,seed=1, mode func, corner TT"}]},
  "ir": {"items": [{"name": "drop/VDD", "text": "4.1679 percent of the supply at clock_root"},
                   {"name": "drop/VSS", "text": "4.9169 % (at most 1.8), 34.4 mV at clock_root (437.076, 139.86)"}]}}}
REPORT
expect_fail ir_budget_unparsed "unreadable drop of VDD" \
  python3 scripts/ir_budget.py "$scratch/ir_unparsed"

# Gated flops: the slice netlist with its clock gates turned into buffers
sed 's/ICGx\([0-9]\)/BUFx\1/g' "$build/sf_slice/final/final.v" > "$scratch/ungated.v"
expect_fail gated_flops "below 92" \
  python3 scripts/netlist_share.py --min-gated 92 "$scratch/ungated.v"

# SLVT share: every cell of the slice netlist renamed to its SLVT flavour
sed 's/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/g' "$build/sf_slice/final/final.v" > "$scratch/all_slvt.v"
expect_fail slvt_share "above 25" \
  python3 scripts/netlist_share.py --max-slvt 25 "$scratch/all_slvt.v"

# Slice margin: the routed slice timed at a 600 ps period
sed 's/-period 714 /-period 600 /' constraints/sf_slice.func.sdc > "$scratch/slice_600ps.sdc"
expect_fail slice_margin "flop_to_flop setup slack -" \
  env SDC="$scratch/slice_600ps.sdc" NETLIST="$build/sf_slice/final/final.v" \
  SPEF="$build/sf_slice/final/final.spef" sta -no_splash -exit scripts/slice_margin.tcl

# Reset levels: a register that the reset keeps and a gate that it closes
kit_tt=()
for group in SEQ INVBUF SIMPLE AO OA; do
  for vt in RVT LVT SLVT; do
    kit_tt+=(--liberty "$(ls "${FLOW_HOME:-/opt/orfs/flow}"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)")
  done
done
expect_fail reset_levels "reset_levels: 2 faults" \
  python3 scripts/reset_levels.py tests/cases/reset_levels_bad.v reset_levels_bad "${kit_tt[@]}" \
  --hold test_mode=0 --hold scan_en=0

# Pending gate: a listed check that passes, and an unlisted one that fails
printf 'flat_timing            a listed miss\n' > "$scratch/pending_listed"
expect_fail pending_listed_pass "still lists it" \
  env PENDING="$scratch/pending_listed" bash scripts/pending_gate.sh flat_timing true
expect_fail pending_unlisted_fail "broken check" \
  bash scripts/pending_gate.sh no_such_row sh -c 'echo broken check; exit 1'

# Hand-off views: each read-back on a copy of the folder with one file spoiled
handoff_copy() {
  rm -rf "$scratch/handoff_$1" "$scratch/handoff_$1_work"
  mkdir -p "$scratch/handoff_$1"
  for file in "$build"/handoff/*; do
    ln -s "$(realpath "$file")" "$scratch/handoff_$1/"
  done
  rm -f "$scratch/handoff_$1/$2"
}
handoff_check() {
  make -s "handoff-check-$1" HANDOFF="$scratch/handoff_$2" HANDOFF_WORK="$scratch/handoff_$2_work"
}

# GDS: the slice's layout in place of the top's
handoff_copy gds argus_sf.gds
ln -s "$(realpath "$build/sf_slice/final/sf_slice.gds")" "$scratch/handoff_gds/argus_sf.gds"
expect_fail handoff_gds "not argus_sf alone" handoff_check gds gds

# Abstract: the VDD pin left out
handoff_copy lef argus_sf.lef
awk '/^  PIN VDD$/ { skip = 1 } !skip { print } /^  END VDD$/ { skip = 0 }' \
  "$build/handoff/argus_sf.lef" > "$scratch/handoff_lef/argus_sf.lef"
expect_fail handoff_lef "no VDD pin" handoff_check abstract lef

# Timing views: the slow view under the fast view's name
handoff_copy liberty argus_sf_fast.lib
sed 's/^library (argus_sf_slow)/library (argus_sf_fast)/' \
  "$build/handoff/argus_sf_slow.lib" > "$scratch/handoff_liberty/argus_sf_fast.lib"
expect_fail handoff_liberty "is not fast < typical < slow" handoff_check abstract liberty

# Shift views: the scan ports' arcs stripped from the fast view
handoff_copy shift argus_sf_shift_fast.lib
python3 - "$build/handoff/argus_sf_shift_fast.lib" "$scratch/handoff_shift/argus_sf_shift_fast.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('bus("scan_in")')
end = text.index('bus(', start + 1) if 'bus(' in text[start + 1:] else len(text)
body = re.sub(r'timing\(\) \{.*?\n      \}\n', '', text[start:end], flags=re.S)
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PYTHON
expect_fail handoff_shift "no max path at scan_in" handoff_check shift shift

# Slice views compared arc by arc: one arc left out of the new view
python3 - "$build/sf_slice/views_signoff/sf_slice_fast.lib" "$scratch/slice_view_short.lib" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
open(sys.argv[2], "w").write(re.sub(r'\n\s*timing\(\) \{\s*related_pin : "clk_core";\s*timing_type : hold_rising;.*?\n      \}', '', text, count=1, flags=re.S))
PYTHON
expect_fail liberty_compare "arc in one view only" \
  python3 scripts/liberty_compare.py "$build/sf_slice/views_signoff/sf_slice_fast.lib" "$scratch/slice_view_short.lib"

# Netlist: the top's first AND2 made a cell that no library holds
handoff_copy netlist argus_sf.v
perl -pe '$n += s/^ AND2x2_ASAP7_75t_R (_\d+_) / AND2x9_ASAP7_75t_R $1 / if !$n' \
  "$build/handoff/argus_sf.v" > "$scratch/handoff_netlist/argus_sf.v"
expect_fail handoff_netlist "have no library cell" handoff_check netlist netlist

# Parasitics: the top's first net left out of the slow corner's file
handoff_copy spef argus_sf_slow.spef
perl -ne 'if (!$done && /^\*D_NET /) { $skip = 1 } print unless $skip; if ($skip && /^\*END/) { $skip = 0; $done = 1 }' \
  "$build/handoff/argus_sf_slow.spef" > "$scratch/handoff_spef/argus_sf_slow.spef"
expect_fail handoff_spef "has no parasitics" handoff_check parasitics spef

# Constraints: a false path from a port that the top does not have
handoff_copy sdc argus_sf.func.sdc
{ cat "$build/handoff/argus_sf.func.sdc"; echo 'set_false_path -from [get_ports {req9_valid}]'; } \
  > "$scratch/handoff_sdc/argus_sf.func.sdc"
expect_fail handoff_sdc "not found" handoff_check sdc sdc

# Shift constraints: scan_en held at its port, as before the constant moved
# to the scan flops' SE pins, stops the clock at every gate
handoff_copy sdc_shift argus_sf.shift.sdc
{ grep -v '^set_case_analysis 1 \[get_pins' "$build/handoff/argus_sf.shift.sdc"; echo 'set_case_analysis 1 [get_ports {scan_en}]'; } \
  > "$scratch/handoff_sdc_shift/argus_sf.shift.sdc"
expect_fail handoff_sdc_shift "check_setup -unconstrained_endpoints" handoff_check sdc sdc_shift

# Flat timing: hand-off constraints that name no balance point for clk_cfg
handoff_copy flat argus_sf.func.sdc
grep -v 'clk_cfg.*-reference_pin' "$build/handoff/argus_sf.func.sdc" > "$scratch/handoff_flat/argus_sf.func.sdc"
expect_fail flat_no_reference "name no reference register for clk_cfg" \
  make -s flat-timing HANDOFF="$scratch/handoff_flat" FLAT_DIR="$scratch/flat" \
  -o "$scratch/handoff_flat/argus_sf.func.sdc" -o "$scratch/handoff_flat/argus_sf.shift.sdc"

# Top margin: the routed top timed at a 650 ps period
sed 's/-period 714 /-period 650 /' constraints/argus_sf.func.sdc > "$scratch/top_650ps.sdc"
expect_fail top_margin "register_to_register setup slack -" \
  env SDC="$scratch/top_650ps.sdc" MODE=func CORNER=slow NETLIST="$build/argus_sf/final/final.v" \
  SPEF="$build/argus_sf/final/final.spef" SLICE_VIEWS="$build/sf_slice/views_signoff" \
  SRAM_LIB="$build/lib/fakeram7_64x256.lib" sta -no_splash -exit scripts/top_margin.tcl

# Electrical limits: the routed slice held to 150 ps of slew in a scratch SDC
rm -rf "$scratch/slice_limits"
mkdir -p "$scratch/slice_limits/final"
ln -s "$(realpath "$build/sf_slice/final/final.odb")" "$scratch/slice_limits/final/final.odb"
ln -s "$(realpath "$build/sf_slice/final/final.spef")" "$scratch/slice_limits/final/final.spef"
{ cat constraints/sf_slice.func.sdc; echo 'set_max_transition 150 [current_design]'; } > "$scratch/slice_150ps.sdc"
expect_fail slice_limits "pins over their limits at slow" \
  make -s limits-sf_slice SLICE="$scratch/slice_limits" SLICE_LIMITS_SDC="$scratch/slice_150ps.sdc" \
  -o "$scratch/slice_limits/final/final.odb"

# Hold report: the top's netlist cut off after 100,000 lines
head -n 100000 "$build/argus_sf/final/final.v" > "$scratch/top_cut.v"
expect_fail hold_report_cut "the netlist is cut short" \
  python3 scripts/hold_report.py --netlist "$scratch/top_cut.v" \
  --spef-slow "$build/argus_sf/final/final.spef" --spef-fast "$build/argus_sf/final/final.spef" \
  --slice-views "$build/sf_slice/views_signoff" --slice-lef "$build/sf_slice/views/sf_slice.lef" --sram-lib "$build/lib/fakeram7_64x256.lib" \
  --out "$scratch/hold_report_cut"

# Delay cells: the fast RVT library with HB2xp67 renamed
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$scratch/delay_kit"
mkdir -p "$scratch/delay_kit/lib/NLDM" "$scratch/delay_kit/lef" "$scratch/delay_kit/openRoad"
ln -s "$kit"/lef/asap7_tech_1x_201209.lef "$kit"/lef/asap7sc7p5t_28_*_1x_220121a.lef "$scratch/delay_kit/lef/"
ln -s "$kit/openRoad/make_tracks.tcl" "$scratch/delay_kit/openRoad/"
ln -s "$kit"/lib/NLDM/asap7sc7p5t_INVBUF_*_nldm_*.lib.gz "$scratch/delay_kit/lib/NLDM/"
fast_rvt=$(basename "$kit"/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz)
rm "$scratch/delay_kit/lib/NLDM/$fast_rvt"
zcat "$kit/lib/NLDM/$fast_rvt" | sed 's/cell (HB2xp67_ASAP7_75t_R)/cell (HB2xp68_ASAP7_75t_R)/' | gzip \
  > "$scratch/delay_kit/lib/NLDM/$fast_rvt"
expect_fail delay_cells_missing "no cell HB2xp67_ASAP7_75t_R" \
  python3 scripts/delay_cells.py --platform "$scratch/delay_kit" --out "$scratch/delay_cells"

if [ "$failures" -ne 0 ]; then
  echo "bad inputs: $failures checks did not fail as they must"
  exit 1
fi
echo "bad inputs: every check failed as it must"
