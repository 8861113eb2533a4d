#!/usr/bin/env bash
# usage: scripts/power/activity.sh NETLIST WORK_FOLDER PERIOD_NS THREADS
set -euo pipefail

netlist=${1:?netlist}
work=${2:?work folder}
period=${3:?clk period in ns}
threads=${4:?threads}
here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)

fail() {
  echo "activity: FAIL, $*"
  exit 1
}

# inputs and tools
[[ -s $netlist ]] || fail "$netlist is missing or empty"
grep -q '^module tmr ' "$netlist" || fail "$netlist has no module tmr"
for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
mkdir -p "$work"
rm -f "$work/workload.saif" "$work/workload.saif.part" "$work/cells.v" "$work/netlist.v"

# cell models
# the typical Liberty gives every function except the clock gate's, which comes from tb/models
# (RVT) and scripts/models (its other flavours)
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
    library=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$group
    [[ -s $library ]] || fail "$library is missing"
    libraries+=("$library")
  done
done
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $work/cells.raw.v" \
  || fail "yosys could not read the Liberty"

# only pins are traced: the ports of each cell model, not its internal nets
awk '
  /^module / { inside = 1; quiet = 0; split("", ports); print; print "  /* verilator tracing_on */"; next }
  inside && /^ *(input|output|inout) / { name = $NF; sub(/;$/, "", name); ports[name] = 1 }
  inside && !quiet && /^ *(reg|wire) / {
    name = $NF; sub(/;$/, "", name)
    if (!(name in ports)) { print "  /* verilator tracing_off */"; quiet = 1 }
  }
  /^endmodule/ { inside = 0 }
  { print }
' "$work/cells.raw.v" > "$work/cells.v"

# netlist
# taps and fill have no ports and no function, and the block's own nets are left out of the
# trace, because read_saif takes activity from cell pins and ports only
awk '
  /\(\);$/ { removed++; next }
  /^ wire / && state == 0 { print "/* verilator tracing_off */"; state = 1 }
  !/^ wire / && state == 1 { print "/* verilator tracing_on */"; state = 2 }
  { print }
  END { print removed + 0 " cells without ports left out" > "/dev/stderr" }
' "$netlist" > "$work/netlist.v" 2> "$work/netlist.log"
cat "$work/netlist.log"

# build
# the slow-path code only sets up the model, so it is compiled without optimization to save
# several minutes on a netlist of this size
start=$SECONDS
rm -rf "$work/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -j "$threads" --threads "$threads" \
  --trace-saif --trace-underscore -MAKEFLAGS "OPT_SLOW=-O0" \
  --top-module power_tb --Mdir "$work/obj" -o power_tb \
  "$work/netlist.v" "$work/cells.v" "$root"/tb/models/*.v "$root"/scripts/models/*.v "$root"/tb/*.v "$here/power_tb.v" \
  > "$work/build.log" 2>&1 || { grep -m 5 '%Error' "$work/build.log"; fail "verilator could not build the netlist, see $work/build.log"; }
built=$((SECONDS - start))

# workload run
start=$SECONDS
(cd "$root" && "$work/obj/power_tb" +test=workload +period_ns="$period" +activity="$work/workload.saif.part") \
  > "$work/workload.log" 2>&1 || fail "the workload run stopped, see $work/workload.log"
last=$(grep -v -e '^- ' -e '^FIGURE ' "$work/workload.log" | grep . | tail -n 1)
[[ $last == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$work/workload.log" \
  || fail "the workload run on the netlist did not pass ($last), see $work/workload.log"
[[ -s $work/workload.saif.part ]] || fail "the workload run wrote no activity file"
tail -c 16 "$work/workload.saif.part" | grep -q ')' || fail "the activity file is cut short"
mv "$work/workload.saif.part" "$work/workload.saif"
grep -h '^workload: \|^tmr_tb: [0-9]' "$work/workload.log"
echo "activity: $work/workload.saif from $netlist, build $built s, workload run $((SECONDS - start)) s"
