#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
WORK=${WORK:-build/unit/bist_ring}
rm -rf "$WORK"
mkdir -p "$WORK"
misses=0

# Runs one unit bench and compares its outcome with the expected one.
bench() {
  local name=$1 expect=$2 tb=$3
  shift 3
  if ! iverilog -g2012 -o "$WORK/$name.vvp" "$tb" "$@" >"$WORK/$name.log" 2>&1; then
    printf '%-20s MISS, does not compile (see %s)\n' "$name" "$WORK/$name.log"
    misses=$((misses + 1))
    return
  fi
  vvp -n "$WORK/$name.vvp" >>"$WORK/$name.log" 2>&1
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$WORK/$name.log" | tail -1)
  if [ -z "$summary" ]; then
    printf '%-20s MISS, no summary line (see %s)\n' "$name" "$WORK/$name.log"
    misses=$((misses + 1))
  elif [ "$expect" = pass ] && [[ "$summary" == *" 0 failed" ]]; then
    printf '%-20s pass  %s\n' "$name" "$summary"
  elif [ "$expect" = fail ] && [[ "$summary" != *" 0 failed" ]]; then
    printf '%-20s fail  as expected: %s, first %s\n' "$name" "$summary" "$(grep -m1 '^FAIL' "$WORK/$name.log")"
  else
    printf '%-20s MISS, expected %s: %s (see %s)\n' "$name" "$expect" "$summary" "$WORK/$name.log"
    misses=$((misses + 1))
  fi
}

# Copies one RTL file with each FROM replaced by TO, and fails if one is absent.
spoil() {
  local source=$1 target=$2
  shift 2
  python3 - "$source" "$target" "$@" <<'PY'
import sys
source, target, *pairs = sys.argv[1:]
text = open(source).read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if old not in text:
        sys.exit(f"spoil: '{old}' not found in {source}")
    text = text.replace(old, new)
open(target, "w").write(text)
PY
}

# DESIGN AS IT IS
bench memory_bist pass tests/unit/memory_bist_tb.v rtl/memory_bist.v
bench register_ring pass tests/unit/register_ring_tb.v rtl/register_ring.v rtl/synchronizer.v rtl/reset_synchronizer.v

# done set on the edge of the last result
spoil rtl/memory_bist.v "$WORK/memory_bist_early_done.v" "if (check_finish[4])" "if (check_finish[3])" || misses=$((misses + 1))
bench early_done fail tests/unit/memory_bist_tb.v "$WORK/memory_bist_early_done.v"

# ring half of the handshake on the chip reset only
spoil rtl/register_ring.v "$WORK/register_ring_chip_reset.v" \
  "negedge handshake_rst_n" "negedge ring_rst_n" \
  "!handshake_rst_n" "!ring_rst_n" \
  ".rst_n(handshake_rst_n)" ".rst_n(ring_rst_n)" || misses=$((misses + 1))
bench handshake_chip_reset fail tests/unit/register_ring_tb.v "$WORK/register_ring_chip_reset.v" rtl/synchronizer.v rtl/reset_synchronizer.v

# frame not executed here forwarded at once
spoil rtl/register_ring.v "$WORK/register_ring_early_forward.v" \
  "            state <= STATE_HOLD;
          end
        end
        STATE_WAIT:" "            state <= STATE_SEND;
            count <= 6'd0;
          end
        end
        STATE_WAIT:" || misses=$((misses + 1))
bench early_forward fail tests/unit/register_ring_tb.v "$WORK/register_ring_early_forward.v" rtl/synchronizer.v rtl/reset_synchronizer.v

echo "unit benches and spoils: $misses misses"
[ $misses -eq 0 ]
