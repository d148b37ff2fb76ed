#!/bin/sh
# Reads the extracted timing reports that flow/eco.tcl writes after a round of the
# post-route ECO (STEP=report, one corner a report) and says whether any miss is left:
# exit 0 when every report has non-negative setup and hold slack and no slew or
# capacitance violation, 1 when something misses, 2 when a report lacks a figure.
status=0
for log in "$@"; do
    for item in "worst slack max" "worst slack min" "slew violations" "capacitance violations"; do
        value=$(sed -n "s/^$item \([-0-9.e+]*\)\$/\1/p" "$log" | tail -1)
        if [ -z "$value" ]; then
            echo "eco_clean: no '$item' in $log"
            exit 2
        fi
        case "$item" in
            worst*) miss=$(awk -v v="$value" 'BEGIN { print (v < 0) ? 1 : 0 }') ;;
            *) miss=$(awk -v v="$value" 'BEGIN { print (v > 0) ? 1 : 0 }') ;;
        esac
        if [ "$miss" -eq 1 ]; then
            echo "eco_clean: $log: $item $value"
            status=1
        fi
    done
done
[ $status -eq 0 ] && echo "eco_clean: no miss in $*"
exit $status
