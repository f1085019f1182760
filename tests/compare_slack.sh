#!/usr/bin/env bash
# ============================================================================
# compare_slack.sh : running-maximum compare slack of a sign-off run
# ============================================================================
set -u

folder=$1
pattern=$2
facts=$folder/timing/func/slow_1p08V_125C/sta.tsv

[[ -f $facts ]] || { echo "FAIL  compare slack: no $facts"; exit 1; }

# Setup slack of every endpoint that matches, worst first
worst=$(awk -F'\t' -v pattern="$pattern" \
            '$1 == "slack" && $2 == "max" && $3 == "setup" && $6 ~ pattern { print $5, $6 }' "$facts" |
        sort -g | head -1)
[[ -n $worst ]] || { echo "FAIL  compare slack: no setup endpoint matches $pattern in $facts"; exit 1; }

read -r slack endpoint <<< "$worst"
echo "compare slack, func, slow: $slack ns at $endpoint"
awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }'
