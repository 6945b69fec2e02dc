#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of a synthesized or routed level against its RTL
# ============================================================================
set -euo pipefail

level=$1
dir=$2
rtl=$3
macro_libs=$4
boxes=$5
clocks=$6
threads=$7
netlist=${8:-synth.v}

lib_dir=$PLATFORM_DIR/lib/NLDM
libs=$(ls $lib_dir/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_{LVT,RVT,SLVT}_SS_nldm_*.lib.gz \
          $lib_dir/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_SS_nldm_*.lib)
libs="$libs $macro_libs"

# the checker runs in its own folder and refuses links, so every library
# is named by its real path
libs=$(for lib in $libs; do realpath "$lib"; done)

# inputs one folder below the checker's own
work=$dir/equiv
if [ "$netlist" != synth.v ]; then
  work=$dir/equiv_${netlist%.v}
fi
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$dir/stages" "$work/in/stages"

# The routed netlist has stitched chains, so it is compared in function with
# scan_en held low. The scan outputs leave both designs, and the copy of the
# netlist loses its fillers and taps, which have no pins.
scan=no
ref_args=""
if [ "$netlist" = synth.v ]; then
  cp "$dir/$netlist" "$work/in/net.v"
else
  scan=yes
  ref_args="--remove-port scan_out"
  sed -e '1,/);/{/^ *scan_out,$/d}' \
      -e 's/^\( *\)output\(.*\) scan_out;$/\1wire\2 scan_out;/' \
      -e '/^ *\(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$/d' \
      "$dir/$netlist" > "$work/in/net.v"
  if grep -q '^ *output .*\bscan_out;\|^ *scan_out);' "$work/in/net.v"; then
    echo "equiv.sh: scan_out is still a port of the netlist's copy" >&2
    exit 1
  fi
fi

lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
box_args=""
for box in $boxes; do
  box_args="$box_args --blackbox $box"
done
gatesyn ref --top "$level" $lib_args $box_args $ref_args --findings "$work/in/ref.found" \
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
  if [ $scan = yes ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
