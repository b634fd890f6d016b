#!/bin/sh
# Floorplan check on a moved SRAM

openroad_command=${OPENROAD:-openroad -no_init -exit}
bad_db=build/csm_strip/tests/moved_sram.odb
log=build/csm_strip/tests/moved_sram.log

echo "making $bad_db"
env LEVEL=csm_strip BAD_DB=$bad_db $openroad_command tests/cases/move_sram.tcl || exit 1

echo "running the floorplan check on it, which must fail"
if env LEVEL=csm_strip CHECK_DB=$bad_db $openroad_command flow/scripts/check_floorplan.tcl > $log 2>&1; then
  cat $log
  echo "FAIL: the check passed a strip with a moved SRAM"
  exit 1
fi
grep -E "^(PASS|FAIL) " $log

# Expect the spacing rule to be among the failures
if ! grep -q "^FAIL  SRAMs at least 60 um apart" $log; then
  echo "FAIL: the check failed, but not on the SRAM spacing"
  exit 1
fi
echo "PASS: the check failed on the moved SRAM, as it must"
