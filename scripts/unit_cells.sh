#!/usr/bin/env bash
# cells by unit: each unit synthesized alone with the level's own synthesis script
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$FLOW_HOME/platforms/asap7
rtl=$(ls rtl/*.sv | grep -v gstm_pkg.sv | paste -sd " ")
partition_rtl="rtl/gstm_clock_gate.sv rtl/gstm_sram_256x128.sv rtl/gstm_bank_arbiter.sv rtl/gstm_bank_column.sv rtl/gstm_bank_group.sv"
top_rtl=$(ls rtl/*.sv | grep -v -e gstm_pkg.sv -e gstm_bank_ -e gstm_sram_256x128 | paste -sd " ")
out=build/units
mkdir -p $out

for unit in ${UNITS:-gstm_core_port gstm_prefetch gstm_ahb_regs gstm_sensor_if gstm_bank_column gstm_bank_arbiter gstm_bank_group gstm}; do
  mkdir -p $out/$unit/reports
  hardened=""
  sources=$rtl
  # the partition stays a black box in the top's count, as in the flow
  if [ $unit = gstm ]; then
    hardened=gstm_bank_group
    sources=$top_rtl
  fi
  LEVEL=$unit RESULTS=$out/$unit PERIOD_PS=909 RTL="rtl/gstm_pkg.sv $sources" \
    HARDENED="$hardened" HARDENED_RTL="rtl/gstm_pkg.sv $partition_rtl" \
    SYNTH_LIBS="$kit/lib/NLDM/fakeram7_64x256.lib $kit/lib/NLDM/fakeram_32x46.lib $kit/lib/NLDM/fakeram_256x128.lib views/thermal_sensor_ss.lib" \
    yosys -c flow/scripts/synth.tcl > $out/$unit/synth.log 2>&1 || { echo "$unit: synthesis failed"; exit 1; }
  cells=$(awk '/^ +[0-9]+ +[0-9.E+]+ +cells$/{print $1; exit}' $out/$unit/reports/synth_stat.txt)
  flops=$(awk '/DFF|SDF/{n+=$1} END{print n+0}' $out/$unit/reports/synth_stat.txt)
  [ -n "$cells" ] || { echo "$unit: no cell count in its statistics"; exit 1; }
  echo "$unit $cells $flops"
done
