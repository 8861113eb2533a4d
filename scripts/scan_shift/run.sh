#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh NETLIST WORK_FOLDER
set -euo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
if [[ ! -s $netlist ]]; then
  echo "scan_shift: $netlist is missing"
  exit 1
fi
mkdir -p "$work"

# cell functions from the kit's Liberty; the clock gate has none there and comes from tb/models
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group")
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v"

# taps and fill have no function
grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$netlist" | sort -u | while read -r cell; do
  echo "module $cell (); endmodule"
done > "$work/physical.v"

flops=$(grep -cE '^\s*SDFH\w+ ' "$netlist")
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  scripts/scan_shift/scan_shift_tb.v "$netlist" "$work/cells.v" "$work/physical.v" tb/models/*.v
vvp -n "$work/scan_shift.vvp" +flops="$flops" | tee "$work/scan_shift.log"
grep -q "^scan_shift: PASS" "$work/scan_shift.log"
