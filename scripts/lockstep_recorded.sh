#!/bin/bash
# Lockstep runs of the recorded aligner area cuts, the buffers and switch of one revision against the next

set -u
ref=${1:?usage: lockstep.sh REFERENCE_COMMIT CANDIDATE_COMMIT [BUILD]}
cand=${2:?usage: lockstep.sh REFERENCE_COMMIT CANDIDATE_COMMIT [BUILD]}
dir=${3:-build}/lockstep
verilate="verilator --binary --timing --timescale 1ps/1ps -j 3 -Wno-fatal -Wno-lint -Wno-style"

# Extract both revisions
rm -rf "$dir" && mkdir -p "$dir/ref" "$dir/cand" || exit 1
git archive "$ref" rtl tb | tar -x -C "$dir/ref" || { echo "lockstep: cannot extract $ref"; exit 1; }
git archive "$cand" rtl tb | tar -x -C "$dir/cand" || { echo "lockstep: cannot extract $cand"; exit 1; }
echo "lockstep: reference $(git rev-parse --short "$ref"), candidate $(git rev-parse --short "$cand")"

# Rename the reference's buffers and switch, taken from the reference revision, and the aligner that connects
# them, taken from the candidate. The link tracker, the event close and the counter bank are the candidate's in
# both, as in the recorded runs, because the cuts did not touch them.
core="block_ram lut_fifo chip_fifo sort_buffer event_aligner switch aligner_switch"
sed_script=""
for other in $core; do sed_script="$sed_script -e s/\\b${other}\\b/${other}_reference/g"; done
mkdir -p "$dir/renamed"
for module in block_ram chip_fifo sort_buffer switch; do
  sed $sed_script "$dir/ref/rtl/core/$module.sv" > "$dir/renamed/$module.sv" || exit 1
done
for module in lut_fifo event_aligner aligner_switch; do
  sed $sed_script "$dir/cand/rtl/core/$module.sv" > "$dir/renamed/$module.sv" || exit 1
done
sed 's/\baligner_switch\b/aligner_switch_candidate/' "$dir/cand/rtl/core/aligner_switch.sv" > "$dir/renamed/aligner_switch_candidate.sv"

# Build each bench with both revisions and compare every output in every cycle
status=0
common="$dir/cand/rtl/common/readout_pkg.sv $dir/cand/rtl/core/core_pkg.sv $dir/cand/rtl/common/cdc_sync.sv"
candidate_core=""
for module in block_ram lut_fifo counter_bank chip_fifo sort_buffer link_tracker event_close event_aligner switch; do
  [ -f "$dir/cand/rtl/core/$module.sv" ] && candidate_core="$candidate_core $dir/cand/rtl/core/$module.sv"
done
for bench in aligner_tb aligner_rules_tb; do
  echo "lockstep: building $bench"
  if ! $verilate -Mdir "$dir/obj_$bench" -o "$bench" --top-module "$bench" $common $candidate_core \
       "$dir"/renamed/*.sv tb/lockstep/aligner_lockstep_recorded.sv "$dir/cand/tb/unit/core/$bench.sv" > "$dir/build_$bench.log" 2>&1; then
    tail -20 "$dir/build_$bench.log"; echo "lockstep: $bench FAILED to build"; status=1; continue
  fi
  timeout 900 "$dir/obj_$bench/$bench" > "$dir/$bench.out" 2>&1; rc=$?
  grep -E "lockstep|passed, .* failed" "$dir/$bench.out" | tail -3
  if [ $rc -ne 0 ] || ! grep -q "every output matched" "$dir/$bench.out"; then
    echo "lockstep: $bench FAILED (exit $rc)"; status=1
  fi
done

echo "lockstep: building the switch bench"
if $verilate -Mdir "$dir/obj_switch" -o switch_lockstep_tb --top-module lockstep_tb $common \
     "$dir/renamed/switch.sv" "$dir/cand/rtl/core/switch.sv" tb/lockstep/switch_lockstep_tb.sv > "$dir/build_switch.log" 2>&1; then
  timeout 900 "$dir/obj_switch/switch_lockstep_tb" > "$dir/switch.out" 2>&1; rc=$?
  tail -2 "$dir/switch.out"
  if [ $rc -ne 0 ] || ! grep -Eq '^1 passed, 0 failed$' "$dir/switch.out"; then echo "lockstep: switch FAILED (exit $rc)"; status=1; fi
else
  tail -20 "$dir/build_switch.log"; echo "lockstep: switch bench FAILED to build"; status=1
fi

[ $status -eq 0 ] && echo "lockstep: every bench matched" || echo "lockstep: FAILED"
exit $status
