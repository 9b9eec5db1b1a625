#!/usr/bin/env bash
# ============================================================================
# pending_gate.sh
# Runs an own check against its row in the pending list
# ============================================================================
# pending_gate.sh KEY COMMAND...: a failing check passes only when
# signoff/pending lists KEY, and a listed check that passes fails, so the row
# is removed once the miss is mended.
set -uo pipefail

key=$1
shift
listed=0
if grep -Eq "^${key}[[:space:]]" signoff/pending; then
  listed=1
fi

"$@"
status=$?

if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
  echo "PENDING $key: $(grep -E "^${key}[[:space:]]" signoff/pending | sed -E 's/^\S+\s+//')"
  exit 0
fi
if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "FAIL $key passes but signoff/pending still lists it"
  exit 1
fi
exit "$status"
