#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/proofs}
mkdir -p "$out"
cd "$root/tests/proofs"
status=0
for proof in shadow_read numerics control; do
  if ! timeout 600 sby -f --prefix "$out/$proof" "$proof.sby" > "$out/$proof.log" 2>&1; then
    status=1
  fi
done

# every task must report PASS; a missing status is a failure
for task in shadow_read_score shadow_read_bank numerics_mul_carry numerics_add_underflow numerics_add_cancel \
            numerics_block_form control_apb_ready control_bist_reset control_reset_scan; do
  result=$(cat "$out/$task/status" 2>/dev/null | cut -d' ' -f1)
  echo "$task ${result:-ERROR}"
  [ "$result" = PASS ] || status=1
done
exit $status
