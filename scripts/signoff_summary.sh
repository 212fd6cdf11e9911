#!/usr/bin/env bash
# ============================================================================
# signoff_summary.sh : verdict of a whole sign-off from its parts' verdicts
# ============================================================================
# Usage: signoff_summary.sh VERDICT_DIR "PART ..." TOP_PASS
#
# Each part has written VERDICT_DIR/PART, one line a check:
#   check NAME pass|OPEN|FAIL [reason]
# The sign-off command's own run of a level is its check "command". A part
# without a file, or with an empty one, did not run to its verdicts: a stage
# before it stopped, and the part fails. The summary is PASS when every check
# passed, OPEN when none failed and some are open, and FAIL otherwise, with
# exit status 1 for FAIL only, as the sign-off command has it.

set -u
dir=$1
parts=$2
top_pass=${3:-}

overall=PASS
printf '%-14s %-5s %s\n' part state checks
for part in $parts; do
    file=$dir/$part
    if [ ! -s "$file" ]; then
        printf '%-14s %-5s %s\n' "$part" FAIL "no verdict: the part stopped before its checks (see its output above)"
        overall=FAIL
        continue
    fi
    state=pass
    bad=0
    while read -r word name verdict rest; do
        case "$word $verdict" in
            "check pass") ;;
            "check OPEN") [ "$state" = pass ] && state=OPEN ;;
            "check FAIL") state=FAIL ;;
            *) bad=1 ;;
        esac
    done < "$file"
    if [ $bad -ne 0 ]; then
        printf '%-14s %-5s %s\n' "$part" FAIL "unparsed verdict line in $file"
        overall=FAIL
        continue
    fi
    checks=$(awk '{printf "%s%s %s", (NR > 1 ? ", " : ""), $2, $3}' "$file")
    printf '%-14s %-5s %s\n' "$part" "$state" "$checks"
    case $state in
        FAIL) overall=FAIL ;;
        OPEN) [ "$overall" = PASS ] && overall=OPEN ;;
    esac
done

if [ "$top_pass" = first ]; then
    echo "note: the top was laid out as a first pass, whose global route keeps its overflow; it is for its misses only, never a release"
fi
echo "sign-off summary: $overall"
[ "$overall" != FAIL ]
