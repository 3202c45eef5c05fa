#!/usr/bin/env bash
# ============================================================================
# check_log.sh : fail a layout stage on warnings that matter
# ============================================================================
set -euo pipefail

log=$1
patterns=(
  'STA-0366'                                # constraint names an object that is missing
  'STA-0[0-9]* .*not found'
  'There are [0-9]+ unconstrained endpoints'
  'There are [0-9]+ input ports missing'
  'There are [0-9]+ output ports missing'
  'There are [0-9]+ unclocked register'
  'PSM-00(38|39|69)'                        # unconnected supply shapes or instances
  'DPL-0033'                                # illegal placement
  'MPL-0[0-9]* .*(overlap|outside)'
  '^\[ERROR'
)

status=0
for pattern in "${patterns[@]}"; do
  if grep -E -m 5 "$pattern" "$log"; then
    status=1
  fi
done
if [ $status -ne 0 ]; then
  echo "check_log: $log has the messages above"
fi
exit $status
