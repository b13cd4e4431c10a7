#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# eqcheck.sh  Placed netlist proved against the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

# Job folder, netlist, then parameters of the top as NAME=VALUE. The
# reference is the RTL in rtl/ unless REFERENCE_RTL names another folder,
# and the synthesis stages lie beside the netlist unless STAGES_DIR says.
# eqcheck refuses a path through a link and inputs in its working folder, so
# the job folder is a real path and the inputs lie one folder below it.
job_dir=$1
netlist=$2
shift 2
reference_rtl=${REFERENCE_RTL:-rtl}
stages_dir=${STAGES_DIR:-$(dirname "$netlist")/synth/stages}

# Inputs held and the job's keys beyond the template: a netlist with
# inferred clock gates (release 2.0) takes its gates as enables, and its
# gates' test enable on scan_mode, which the RTL lacks, is held low too.
constants=${EQCHECK_CONSTANTS:-"{scan_en: 0}"}
extra_keys=${EQCHECK_KEYS:-}

# The SRAM macros of the release; release 6.0 names its own in EQUIVALENCE_SRAMS.
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
srams=(${EQUIVALENCE_SRAMS:-RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist})
libs=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for sram in "${srams[@]}"; do
  libs+=("$sram_dir/lib/${sram}_slow_1p08V_125C.lib")
done
parameters=()
for parameter in "$@"; do
  parameters+=(-G "$parameter")
done
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done

rm -rf "$job_dir"
mkdir -p "$job_dir/in"

# Scan outputs differ by design: the RTL gates the scan input, the netlist
# the chain's tail. Both come off, and scan_en is held at 0.
gatesyn ref --top razorbill_acq "${lib_words[@]}" "${parameters[@]}" --remove-port scan_out \
  --findings "$job_dir/in/ref.findings" -o "$job_dir/in/ref.v" "$reference_rtl"/*.sv > "$job_dir/ref.log" 2>&1 \
  || { tail -20 "$job_dir/ref.log"; exit 1; }
python3 tools/drop_output.py "$netlist" scan_out > "$job_dir/in/net.v"
cp -r "$stages_dir" "$job_dir/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@LIBS@|${lib_list%, }|" -e "s|@CONSTANTS@|$constants|" tools/eqcheck_job.yaml > "$job_dir/job.yaml"
if [ -n "$extra_keys" ]; then
  printf '%s\n' "$extra_keys" >> "$job_dir/job.yaml"
fi

cd "$job_dir"
eqcheck --config job.yaml
