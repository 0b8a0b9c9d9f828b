#!/bin/bash
# Equivalence of a netlist with the RTL

set -euo pipefail
if [ $# -ne 5 ]; then
  echo "usage: run.sh FOLDER JOB_TEMPLATE TOP CONSTANTS LIBERTY_FILES" >&2
  exit 2
fi
template=$(readlink -f "$2")
top=$3
constants=$4
libs=$5

# The checker refuses paths through links, so work in the real folder.
folder=$(readlink -f "$1")
cd "$folder"
rm -f job.yaml verdict.txt report.json eqcheck.log

# fill in the job
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
hints=""
if [ -d stages ]; then
  hints="'stages'"
fi
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$liberty|" -e "s|@CONSTANTS@|$constants|" -e "s|@HINTS@|$hints|" \
  -e "s|@THREADS@|${THREADS:-4}|" -e "s|@WALL@|${WALL:-3600}|" "$template" > job.yaml

# run it; only exit 0 is a proof
echo "equivalence: $folder/netlist/$top.v against the RTL"
set +e
${EQUIV:-eqcheck} --config job.yaml > run.log 2>&1
status=$?
set -e
grep -E "Verdict|error|refused" run.log | tail -5 || true
if [ $status -eq 0 ]; then
  echo "EQUIVALENT" > verdict.txt
  echo "equivalence: proved"
else
  echo "equivalence: FAILED with exit $status (1 different, 2 no answer, 3 to 5 refused or not run); see $folder/run.log" >&2
  exit 1
fi
