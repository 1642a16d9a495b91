#!/bin/bash
# Scan shift simulation of the routed netlist
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=${NETLIST:-$repo/build/flow/results/6_final.v}
work=${WORK_DIR:-$repo/build/flow/scan_sim}
models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "Scan shift: FAIL $1"
  exit 1
}
[ -f "$netlist" ] || fail "no netlist $netlist"
simulate=${SIM_RUN:-$repo/tools/sim_run.sh}
[ -x "$simulate" ] || fail "no simulator command $simulate"

# Copy the netlist, with a deliberate fault where one is given
cp "$netlist" "$work/netlist.v"
if [ -n "${NETLIST_EDIT:-}" ]; then
  echo "Scan shift: applying $NETLIST_EDIT"
  perl -0777 -p -i "$NETLIST_EDIT" "$work/netlist.v"
fi

# Give the kit's regular-Vt cell models the names of the other two flavors
for flavor in R L SL; do
  for file in asap7sc7p5t_AO_RVT_TT_201020 asap7sc7p5t_INVBUF_RVT_TT_201020 asap7sc7p5t_OA_RVT_TT_201020 \
      asap7sc7p5t_SEQ_RVT_TT_220101 asap7sc7p5t_SIMPLE_RVT_TT_201020 empty; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$models/$file.v" > "$work/${file}_$flavor.v"
  done
done

# Count the scan flops that the chains must hold. Spare flops stay off them,
# but for those that a change has stitched in.
[ -n "$SPARE_PREFIX" ] || fail "SPARE_PREFIX is not set"
spares=$(grep -E '^ *SDFH' "$work/netlist.v" | grep -cE "^ *SDFH[^ ]* +\\\\?$SPARE_PREFIX" || true)
stitched=0
for name in ${SPARES_STITCHED:-}; do
  grep -qE "^ *SDFH[^ ]* +\\\\?$name " "$work/netlist.v" || fail "stitched spare flop $name is not in the netlist"
  stitched=$((stitched + 1))
done
flops=$(( $(grep -cE '^ *SDFH' "$work/netlist.v" || true) - spares + stitched ))
[ "$flops" -gt 0 ] || fail "no scan flops in the netlist"
echo "Scan shift: $flops scan flops in $netlist, $stitched of them spare flops stitched in, and $((spares - stitched)) spare flops off the chains"

ls "$work"/asap7sc7p5t_*.v "$work"/empty_*.v > "$work/files.f"
echo "$repo/macros/fakeregfile_128x64.sv" >> "$work/files.f"
echo "$work/netlist.v" >> "$work/files.f"
echo "$repo/scripts/scan_shift_tb.sv" >> "$work/files.f"

cd "$work"
"$simulate" files.f scan_shift_tb +flops="$flops" +seed="${SEED:-1}" +cycles="${CYCLES:-2400}" > sim.log 2>&1 || status=$?
grep -h "^Scan shift" sim.log || true
if [ "${status:-0}" -ne 0 ] || ! grep -q "^Scan shift: PASS" sim.log; then
  tail -20 sim.log | grep -v "^Scan shift" || true
  fail "the simulation did not pass, see $work/sim.log"
fi
