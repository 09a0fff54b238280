#!/usr/bin/env bash
# ---------------------------------------------------------------
# config_sections.sh  Settings lines of named config.mk sections
# ---------------------------------------------------------------
# Prints the assignments above the first section and under the named
# sections (separated by '|'), so that a stage's hash covers only the
# settings it reads.
set -euo pipefail

awk -v wanted="$2" '
    BEGIN { n = split(wanted, names, "|"); for (i = 1; i <= n; i++) keep[names[i]] = 1; section = "" }
    /^# -+$/ { ruled = !ruled; next }
    ruled && /^# / { if (titles++) section = substr($0, 3); next }
    !ruled && (section == "" || section in keep) && /=/ { print section ": " $0 }
' "$1"
