#!/bin/sh
# Flow check of a placed stage: constraints, macros and supplies
# usage: check_flow.sh LEVEL STAGE SDC [DATABASE]

level=$1
stage=$2
sdc=$3
database=${4:-}
log=build/$level/reports/check_flow_$stage.txt
mkdir -p build/$level/reports

env LEVEL=$level CHECK_STAGE=$stage CHECK_DB=$database SDC_FILE=$(pwd)/$sdc \
    openroad -no_init -threads "${NUM_CORES:-4}" -exit flow/scripts/check_flow.tcl > $log 2>&1
status=$?
grep -E "^(PASS|FAIL) |^check_flow|ERROR" $log

# Fail on a constraint that names nothing
unmatched=$(grep -c "WARNING STA-" $log)
if [ "$unmatched" -ne 0 ]; then
    grep "WARNING STA-" $log
    echo "FAIL  constraints match objects          $unmatched warnings while reading $sdc"
    status=1
else
    echo "PASS  constraints match objects          no warning while reading $sdc"
fi
exit $status
