#!/bin/sh
# deliberate test bug for the layout check
# Reports three foreign cells inside the lane fence in the placement facts.
# Takes the build folder, build/ifd unless given.

set -e
report=${1:-build/ifd}/reports/3_place_layout.txt
sed -i 's/ intruders 0$/ intruders 3/' $report
grep -q ' intruders 3$' $report
echo "planted: three intruders in the lane fence of $report"
