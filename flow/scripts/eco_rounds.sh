#!/usr/bin/env bash
# ---------------------------------------------------------------
# eco_rounds.sh  The ECO step's extraction and repair, in rounds
# ---------------------------------------------------------------
# eco_rounds.sh ROUNDS RESULTS_DIR LOG_DIR IN_ODB MAKE_COMMAND...
#
# Each round extracts the database (eco_extract.tcl, into RESULTS_DIR's
# 5_2_eco.spef) and repairs it against those parasitics (eco_route.tcl),
# which routes the touched nets again. A repair's new and changed nets have
# no extracted parasitics while it runs, so only the next round's
# extraction times them. The rounds end when a round finds slew, setup and
# hold met (its database is the result, and 5_2_eco.spef is its own), or
# after ROUNDS repairs, with one extraction more so that 5_2_eco.spef is the
# result's; that extraction's setup, hold and slew say whether the result is
# met. MAKE_COMMAND is the flow's make command with its settings.
# Prints the sum of the rounds' changed cells (a cell changed in two
# rounds counts twice).
set -euo pipefail

if [[ $# -lt 5 ]]; then
    echo "usage: eco_rounds.sh ROUNDS RESULTS_DIR LOG_DIR IN_ODB MAKE_COMMAND..." >&2
    exit 2
fi
rounds=$1
results=$2
logs=$3
in=$4
shift 4
if ! [[ $rounds =~ ^[1-9][0-9]*$ ]]; then
    echo "eco_rounds: ROUNDS must be a whole number of at least 1, not '$rounds'" >&2
    exit 2
fi

fail() {
    echo "eco_rounds: $*" >&2
    exit 1
}

round=1
changed=0
while :; do
    # The flow's run target pipes OpenROAD into tee, so a crash leaves a
    # zero status: each script's last line is looked for in its log.
    "$@" run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_extract_$round \
        CWP_ECO_IN="$in" CWP_ECO_SPEF="$results/5_2_eco.spef"
    grep -q '^eco_extract: setup' "$logs/5_2_eco_extract_$round.log" \
        || fail "round $round: eco_extract.tcl did not finish (see $logs/5_2_eco_extract_$round.log)"
    if (( round > rounds )); then
        # The last extraction decides: setup, hold and slew, as eco_route.tcl
        # decides before a repair (run 19's revision B stopped here with
        # one pin over the slew limit, which this line did not show).
        summary=$(grep '^eco_extract: setup' "$logs/5_2_eco_extract_$round.log")
        read -r setup hold slew < <(sed -n 's/^eco_extract: setup \(-\{0,1\}[0-9.]*\) ps, hold \(-\{0,1\}[0-9.]*\) ps, .*, slew violations \([0-9]*\)$/\1 \2 \3/p' \
            <<< "$summary") || true
        [[ -n ${slew:-} ]] || fail "round $round: no setup, hold and slew in '$summary'"
        if awk -v s="$setup" -v h="$hold" -v n="$slew" 'BEGIN { exit !(s >= 0 && h >= 0 && n == 0) }'; then
            echo "eco_rounds: met after $rounds rounds of repair: $summary"
        else
            echo "eco_rounds: not met after $rounds rounds of repair: $summary"
        fi
        break
    fi
    out=$results/5_2_eco_$round.odb
    log=$logs/5_2_eco_$round.log
    rm -f "$out"
    "$@" run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_$round \
        CWP_ECO_IN="$in" CWP_ECO_SPEF="$results/5_2_eco.spef" CWP_ECO_OUT="$out"
    grep -Eq '^eco_route( after:|: slew, setup and hold met|: repair not run|: [0-9]+ router violations left)' "$log" \
        || fail "round $round: eco_route.tcl did not finish (see $log)"
    [[ -f $out ]] || fail "round $round: eco_route.tcl wrote no database"
    if grep -Eq '^eco_route: (slew, setup and hold met|repair not run)' "$log"; then
        echo "eco_rounds: round $round: $(grep -E '^eco_route: (slew, setup and hold met|repair not run)' "$log")"
        break
    fi
    cells=$(sed -n 's/^eco_route: \([0-9]*\) cells added, resized or moved.*/\1/p' "$log")
    [[ -n $cells ]] || fail "round $round: no count of changed cells in $log"
    changed=$((changed + cells))
    echo "eco_rounds: round $round: $cells cells added, resized or moved"
    in=$out
    round=$((round + 1))
done
cp "$in" "$results/5_2_route.odb"
echo "eco_rounds: $changed cells added, resized or moved in all rounds"
