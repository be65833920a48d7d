#!/bin/bash
# Equivalence of a placed partition with its RTL: eqcheck on a job written here
set -euo pipefail

# eqcheck refuses paths through symbolic links and inputs in its working folder.
work=$(realpath "$RESULTS")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"
root=$(realpath "$OLDPWD")

libs=()
lib_dir=$PLATFORM_DIR/lib/NLDM
for vt in $LAYOUT_VT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz)")
  done
  libs+=("$(ls $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib)")
done
libs+=($MACRO_LIBS)

# Reference from the RTL, without the scan outputs that only layout drives
rtl=()
for file in $RTL_FILES; do rtl+=("$root/$file"); done
gatesyn ref --top "$DESIGN" --threads "$THREADS" --remove-port scan_out \
  $(printf -- '--lib %s ' "${libs[@]}") -o in/ref.v --findings in/ref.findings "${rtl[@]}"

# Placed netlist with the scan outputs made inner wires
sed -e '/^module '"$DESIGN"'/,/);/ s/,\s*scan_out\b//; s/\bscan_out,\s*//' \
    -e 's/^\(\s*\)output\(\s*\[[0-9]*:0\]\)\?\s*scan_out;/\1wire\2 scan_out;/' \
    "$RESULTS/3_place.v" > in/net.v
cp -r "$RESULTS/1_synth_stages" in/stages

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL_ASAP7_75t_R']"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: $EQUIV_WALL"
  echo "report_json: report.json"
} > job.yaml

eqcheck --config job.yaml
