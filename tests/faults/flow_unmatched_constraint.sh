# deliberate test bug: the floorplan log of a level's flow made to report a constraint on a port that
# does not exist, which the flow check must reject
# usage: sh tests/faults/flow_unmatched_constraint.sh LOG_FOLDER
set -eu
log=$1/2_1_floorplan.log
stamp=$(mktemp)
touch -r "$log" "$stamp"
echo "[WARNING STA-0366] port 'win_tdata[64]' not found." >> "$log"
# the log keeps its time, so that the steps after it still count as one run
touch -r "$stamp" "$log"
rm -f "$stamp"
echo "a constraint that matches nothing reported in $log"
