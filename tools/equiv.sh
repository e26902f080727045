#!/bin/sh
# Placed netlist against the RTL with eqcheck
set -e

# Read the arguments: build folder, top, RTL sources
build=$(realpath "$1")
top=$2
shift 2
work=$build/equiv
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib SIMPLE_${vt}VT_SS_nldm_211120.lib.gz; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done
libs="$libs $lib_dir/fakeram_256x64.lib"
rm -rf "$work"
mkdir -p "$work/in"
echo "equiv: reference of $top without scan_out"

# Write the reference with the scan outputs taken off
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$top" $lib_flags --remove-port scan_out --threads 8 \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Copy the netlist without scan outputs and tap cells, which have no function
python3 - "$build/placed.v" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"\boutput (\[16:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
text = re.sub(r"^\s*TAPCELL_\S+ \S+ \(\);\n", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
cp -r "$build/synth/stages" "$work/in/stages"

# Hold scan enable low and compare in functional mode
quoted=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
report_json: 'report.json'
EOF
cd "$work"
echo "equiv: eqcheck in $work"
eqcheck --config job.yaml
touch pass
echo "equiv: pass"
