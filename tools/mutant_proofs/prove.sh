#!/bin/bash
# Sequential equivalence from reset of one surviving mutant with the RTL.
# Usage: tools/mutant_proofs/prove.sh MUTANT module|top OUT_DIR, from the repository's root.
set -euo pipefail

mutant=$1
scope=$2
out=$(realpath -m "$3")
threads=${THREADS:-3}
budget=${BUDGET_S:-3600}
here=tools/mutant_proofs

platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
lib_dir=$platform/lib/NLDM
slice_views=${SLICE_VIEWS:-build/hac_slice/views}
libraries=()
for vt in RVT LVT; do
  libraries+=("$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
              "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
              "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macro_libraries=("$lib_dir/fakeregfile_128x64.lib")
cell_lefs="$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"

# Golden and mutant RTL
rm -rf "$out"
mkdir -p "$out"
top=$(python3 $here/prepare.py --mutant "$mutant" --scope "$scope" --out "$out")
rtl_files() {
  echo "$1/hac_pkg.sv" $(ls "$1"/*.sv | grep -v '/hac_pkg\.sv$' | sort)
}

# The top reads every slice but the open one from its slow view, as the top's synthesis does
if [ "$scope" = top ]; then
  macro_libraries=("$slice_views/hac_slice_slow.lib" "${macro_libraries[@]}")
  cell_lefs="$cell_lefs $slice_views/hac_slice.lef"
  sdc=$(realpath constraints/hac_top.sdc)
else
  sdc=$out/clock.sdc
  echo "create_clock -name clk -period 833 [get_ports clk]" > "$sdc"
fi

# Mutant netlist, as the flow synthesizes
env SYNTH_TOP="$top" SYNTH_OUT="$out/synth" THREADS="$threads" \
  SYNTH_RTL="$(rtl_files "$out/mutant")" SYNTH_SDC="$sdc" SYNTH_SDC_DIR="${SIGNOFF_SDC_DIR:-/opt/signoff}" \
  SYNTH_LIBS="${libraries[*]}" SYNTH_MACRO_LIBS="${macro_libraries[*]}" \
  SYNTH_TECH_LEF="$platform/lef/asap7_tech_1x_201209.lef" SYNTH_CELL_LEFS="$cell_lefs" \
  SYNTH_DONT_USE="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*" \
  SIGNOFF_MODE=func \
  gatesyn --run-record "$out/synth.record.json" tools/synth.tcl > "$out/synth.log" 2>&1 \
  || { tail -30 "$out/synth.log"; exit 1; }

# Golden reference and the job's inputs. eqcheck refuses inputs in its working
# folder and paths through a symbolic link, so they go one folder down.
proof=$out/proof
mkdir -p "$proof/in/libraries"
cp "${libraries[@]}" "${macro_libraries[@]}" "$proof/in/libraries/"
cp -r "$out/synth/stages" "$proof/in/stages"
reference_libs=()
for lib in "${libraries[@]}" "${macro_libraries[@]}"; do
  reference_libs+=(--lib "$proof/in/libraries/$(basename "$lib")")
done
if [ "$scope" = top ]; then
  gatesyn ref --top "$top" "${reference_libs[@]}" --remove-port scan_out \
    --findings "$proof/in/ref.findings" -o "$proof/in/ref.v" $(rtl_files "$out/golden") > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }
  python3 tools/drop_ports.py --port scan_out "$out/synth/synth.v" "$proof/in/net.v"
else
  gatesyn ref --top "$top" "${reference_libs[@]}" \
    --findings "$proof/in/ref.findings" -o "$proof/in/ref.v" $(rtl_files "$out/golden") > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; exit 1; }
  cp "$out/synth/synth.v" "$proof/in/net.v"
fi
reset=$(sed -n 1p "$out/job_ports")
clock=$(sed -n 2p "$out/job_ports")
mode=$(sed -n 3p "$out/job_ports")
sed -e "s/@TOP@/$top/" -e "s/@THREADS@/$threads/" -e "s/@BUDGET@/$budget/" \
  -e "s/@RESET@/$reset/" -e "s/@CLOCK@/$clock/" -e "s/@MODE@/$mode/" "$here/$scope.yaml" > "$proof/job.yaml"
# A proof from every power-up takes no reset
if [ "$mode" != reset ]; then
  sed -i -e '/^reset:/d' -e '/^reset_cycles:/d' "$proof/job.yaml"
fi

# Only exit 0 is a proof
cd "$proof" && cd -P .
status=0
/usr/bin/time -f "wall %e s" -o time.txt eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep 'Verdict' run.log || echo "no verdict (exit $status)"
cat time.txt
exit $status
