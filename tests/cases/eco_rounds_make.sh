#!/usr/bin/env bash
# ---------------------------------------------------------------
# eco_rounds_make.sh  A stand-in for the flow's make in eco_rounds.sh
# ---------------------------------------------------------------
# Takes the arguments of the flow's run target and writes, in place of
# eco_extract.tcl and eco_route.tcl, the log lines that eco_rounds.sh
# reads. ECO_TEST_LOGS is the log folder; eco_route.tcl's round finds the
# block met at round ECO_TEST_MET, changes 7 cells in each round before it,
# and leaves its log without its last line at round ECO_TEST_CRASH.
# eco_extract.tcl's line gives setup ECO_TEST_SETUP (-1.00 ps unless set)
# and ECO_TEST_SLEW pins over the slew limit (0 unless set), or the line
# without a slew count that eco_extract.tcl printed before run 20 when
# ECO_TEST_OLD_LINE is set.
set -euo pipefail
declare -A arg
for word in "$@"; do
    [[ $word == *=* ]] && arg[${word%%=*}]=${word#*=}
done
stem=${arg[RUN_LOG_NAME_STEM]}
round=${stem##*_}
log=$ECO_TEST_LOGS/$stem.log
case ${arg[RUN_SCRIPT]} in
    */eco_extract.tcl)
        if [[ -n ${ECO_TEST_OLD_LINE:-} ]]; then
            echo "eco_extract: setup -1.00 ps, hold 2.00 ps, setup TNS -1.0 ps" > "$log"
        else
            echo "eco_extract: setup ${ECO_TEST_SETUP:--1.00} ps, hold 2.00 ps, setup TNS -1.0 ps, slew violations ${ECO_TEST_SLEW:-0}" > "$log"
        fi ;;
    */eco_route.tcl)
        echo "eco_route before: setup -1.00 ps" > "$log"
        [[ $round == "${ECO_TEST_CRASH:-0}" ]] && exit 0
        cp "${arg[CWP_ECO_IN]}" "${arg[CWP_ECO_OUT]}"
        if [[ $round == "${ECO_TEST_MET:-0}" ]]; then
            echo "eco_route: slew, setup and hold met after extraction, no repair" >> "$log"
        else
            echo "round $round" >> "${arg[CWP_ECO_OUT]}"
            echo "eco_route: 7 cells added, resized or moved, 0 removed, 9 nets to route again" >> "$log"
            echo "eco_route: 0 router violations left on the touched nets" >> "$log"
        fi ;;
    *) echo "eco_rounds_make: no script ${arg[RUN_SCRIPT]}" >&2; exit 1 ;;
esac
