# deliberate test bug: the output delay of out_tvalid taken out of a level's final constraints, which leaves
# one unconstrained endpoint that the flow check must reject
# usage: sh tests/faults/flow_unconstrained_output.sh SDC_FILE
set -eu
sdc=$1
stamp=$(mktemp)
touch -r "$sdc" "$stamp"
echo "unset_output_delay -clock clk [get_ports out_tvalid]" >> "$sdc"
# the constraints keep their time, so that the flow's step logs still count as one run
touch -r "$stamp" "$sdc"
rm -f "$stamp"
echo "output delay of out_tvalid taken out of $sdc"
