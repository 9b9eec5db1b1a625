#!/usr/bin/env bash
# ============================================================================
# pending_gate.sh
# Runs an own check against its row in the pending list
# ============================================================================
# pending_gate.sh KEY COMMAND...: a failing check passes only when
# signoff/pending (or the file named by PENDING) lists KEY, and a listed check that passes fails, so the row
# is removed once the miss is mended.
set -uo pipefail

key=$1
shift
pending=${PENDING:-signoff/pending}
listed=0
if grep -Eq "^${key}[[:space:]]" "$pending"; then
  listed=1
fi

"$@"
status=$?

if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
  echo "PENDING $key: $(grep -E "^${key}[[:space:]]" "$pending" | sed -E 's/^\S+\s+//')"
  exit 0
fi
if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "FAIL $key passes but $pending still lists it"
  exit 1
fi
exit "$status"
