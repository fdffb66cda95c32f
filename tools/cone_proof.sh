#!/usr/bin/env bash
set -u
cd "$(pwd -P)" || exit 1

# LIBRARIES
# eqcheck takes its inputs one folder below its own, so the libraries are copied in.
mkdir -p in/libs
libs=""
for lib in $CONE_PROOF_LIBS; do
  cp -u "$lib" in/libs/
  libs="$libs${libs:+, }'in/libs/$(basename "$lib")'"
done

cat > cones.yaml <<EOF
input_paths: ['in/old_cones.v', 'in/new_cones.v']
verilog_design1_top: 'cones'
verilog_design2_top: 'cones'
liberty_files: [$libs]
registers: paired
mode: strict
max_reported_differences: 200
budget_wall_s: ${CONE_PROOF_WALL_S:-1800}
threads: ${CONE_PROOF_THREADS:-4}
report_json: 'report_cones.json'
EOF

"${EQUIV_EXE:-eqcheck}" --config cones.yaml > cones.log 2>&1
status=$?
tail -3 cones.log
case $status in
  0) echo equal > verdict.txt ;;
  1) echo differ > verdict.txt
     python3 -c '
import json, sys
report = json.load(open("report_cones.json"))
points = {item["golden"] for item in report["comparison"].get("differences", [])}
points |= {item["golden"] for item in report.get("diagnosis", {}).get("failing", [])}
print("\n".join(sorted(points)))
' > differ.txt || echo undecided > verdict.txt ;;
  *) echo undecided > verdict.txt ;;
esac
