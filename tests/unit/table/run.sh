#!/bin/bash
# Builds and runs the unit testbench of the flow-table unit, one run per test.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
depth=${DEPTH:-16}
out=${OUT:-$root/build/table/unit_$depth}
mkdir -p "$out"
verilator --binary --timing -j ${JOBS:-2} -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DTB_DEPTH=$depth \
  --top-module tb_fqm_table -Mdir "$out" \
  -y "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog" \
  "$root"/tests/unit/table/tb_fqm_table.sv "$root"/rtl/fqm_sram_1p256x64.v \
  "$root"/rtl/fqm_table.v "$root"/rtl/fqm_lookup.v "$root"/rtl/fqm_hit_decision.v "$root"/rtl/fqm_hash.v "$root"/rtl/fqm_hash_seed.v "$root"/rtl/fqm_key_rotate.v \
  "$root"/rtl/fqm_ctx_free_map.v "$root"/rtl/fqm_entry_queue.v "$root"/rtl/fqm_reloc.v "$root"/rtl/fqm_sweep.v \
  "$root"/rtl/fqm_row_fault.v "$root"/rtl/fqm_reclaim.v "$root"/rtl/fqm_clock_gate.v "$root"/tb/models/sg13g2_slgcp_1.v \
  "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
status=0
for run in ${RUNS:-learn moves stash full_stash full_free_row full_stash_hole release inflight churn parity reset storm probe learn,+seed0=12345660,+seed1=00000030}; do
  test=${run//,/ }
  name=${run//[,+=]/_}
  "$out/Vtb_fqm_table" +test=$test > "$out/$name.log" 2>&1 || true
  echo "$run: $(grep -E 'TEST (PASS|FAIL)' "$out/$name.log" || echo 'no verdict')"
  grep -q "TEST PASS" "$out/$name.log" || status=1
done
exit $status
