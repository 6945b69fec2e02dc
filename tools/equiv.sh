#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a synthesized level against its RTL
# ============================================================================
set -euo pipefail

level=$1
dir=$2
rtl=$3
macro_libs=$4
boxes=$5
clocks=$6
threads=$7

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz \
          $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_*.lib)
libs="$libs $macro_libs"

# inputs one folder below the checker's own
work=$dir/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$dir/synth.v" "$work/in/net.v"
cp -r "$dir/stages" "$work/in/stages"

lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
box_args=""
for box in $boxes; do
  box_args="$box_args --blackbox $box"
done
gatesyn ref --top "$level" $lib_args $box_args --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" $rtl

# With two clocks the pulse guard is off, so crossings rest on the
# sign-off crossing check.
control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule=off
fi

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock_gates: as_enables"
  echo "control_rule: $control_rule"
  echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
