#!/usr/bin/env bash
# usage: scripts/scan_shift/run.sh NETLIST WORK_FOLDER
set -euo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# inputs and tools
[[ -s $netlist ]] || fail "$netlist is missing or empty"
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
mkdir -p "$work"
rm -f "$work/cells.v" "$work/physical.v" "$work/scan_shift.vvp" "$work/scan_shift.log"

# cell models
# the Liberty gives every function except the clock gate's, which comes from tb/models (RVT) and
# scripts/models (its other flavours)
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
      OA_${flavour}_SS_nldm_211120.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    library=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group
    [[ -s $library ]] || fail "$library is missing"
    libraries+=("$library")
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read the Liberty"

# taps and fill have no function
{ grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*' "$netlist" || true; } | sort -u | while read -r cell; do
  echo "module $cell (); endmodule"
done > "$work/physical.v"

# simulation
flops=$(grep -cE '^\s*SDFH\w+ ' "$netlist" || true)
(( flops > 0 )) || fail "$netlist has no scan flops"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$here/scan_shift_tb.v" "$netlist" \
  "$work/cells.v" "$work/physical.v" "$root"/tb/models/*.v "$root"/scripts/models/*.v || fail "iverilog could not build the netlist"
vvp -n "$work/scan_shift.vvp" +flops="$flops" | tee "$work/scan_shift.log" || fail "vvp stopped"
grep -q "^scan_shift: PASS" "$work/scan_shift.log" || fail "see $work/scan_shift.log"
echo "scan_shift: $SECONDS s"
