#!/bin/bash
# Hand-off read-back

set -u -o pipefail
folder=$1
partition=$2
top=$3
logs=$folder/logs
tools=$FLOW_ROOT/tools/handoff
timeout=${HANDOFF_TIMEOUT:-1800}
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift"
mkdir -p "$logs"
passed=0
failed=0

# Run one read-back and judge it
# A read passes when the session ends cleanly, prints its read line and logs no warning or error.
judge() {
	local name=$1
	shift
	local log=$logs/readback.$name.log
	timeout "$timeout" "$@" > "$log" 2>&1
	local status=$?
	local problems
	problems=$(grep -E '^(\[(WARNING|ERROR)|Error|ERROR|Warning|readback: FAIL)' "$log")
	local line
	line=$(grep '^readback: read ' "$log" | tail -1)
	if [ "$status" -eq 0 ] && [ -z "$problems" ] && [ -n "$line" ]; then
		echo "readback: PASS ${line#readback: read }"
		passed=$((passed + 1))
	else
		echo "readback: FAIL $name, exit status $status, see $log"
		[ -n "$problems" ] && echo "$problems" | head -5 | sed 's/^/    /'
		[ -z "$line" ] && echo "    no read line"
		failed=$((failed + 1))
	fi
}

views=(openroad -no_init -no_splash -exit -threads "${HANDOFF_THREADS:-2}" "$tools/read_views.tcl")

# Read the GDS of both levels in KLayout
judge gds.$partition "$PYTHON_EXE" "$tools/read_gds.py" "$folder/$partition/$partition.gds" --top "$partition" \
	--netlist "$folder/$partition/$partition.v"
judge gds.$top "$PYTHON_EXE" "$tools/read_gds.py" "$folder/$top/$top.gds" --top "$top" \
	--netlist "$folder/$top/$top.v" --sealed

# Read the partition's LEF and Liberty
judge lef.$partition env HANDOFF_LEVEL="$partition" HANDOFF_CHECK=lef "${views[@]}"
for corner in $corners; do
	judge liberty.$partition.$corner env HANDOFF_LEVEL="$partition" HANDOFF_CHECK=liberty HANDOFF_CORNER=$corner "${views[@]}"
done

# Annotate each netlist with each corner's parasitics
for level in $partition $top; do
	for netlist in $level.v $level.pg.v; do
		for corner in $corners; do
			judge parasitics.$netlist.$corner env HANDOFF_LEVEL="$level" HANDOFF_CHECK=parasitics HANDOFF_NETLIST=$netlist \
				HANDOFF_CORNER=$corner "${views[@]}"
		done
	done
done

# Read each mode's constraints against the netlist
for level in $partition $top; do
	for mode in $modes; do
		judge constraints.$level.$mode env HANDOFF_LEVEL="$level" HANDOFF_CHECK=constraints HANDOFF_MODE=$mode "${views[@]}"
	done
done

echo "readback: $passed read cleanly, $failed failed"
[ "$failed" -eq 0 ]
