#!/bin/sh
# Floorplan check on a tile with a pixel pin moved to the south edge

openroad_command=${OPENROAD:-openroad -no_init -exit}
bad_db=build/csm_tile/tests/moved_pin.odb
log=build/csm_tile/tests/moved_pin.log
mkdir -p build/csm_tile/tests

echo "making $bad_db"
env LEVEL=csm_tile BAD_DB=$bad_db $openroad_command tests/cases/move_tile_pin.tcl || exit 1

echo "running the floorplan check on it, which must fail"
if env LEVEL=csm_tile CHECK_DB=$bad_db $openroad_command flow/scripts/check_floorplan.tcl > $log 2>&1; then
  cat $log
  echo "FAIL: the check passed a tile with a pixel pin on the south edge"
  exit 1
fi
grep -E "^(PASS|FAIL) " $log

# Expect the pin rules to be among the failures
if ! grep -q "^FAIL  pin sides" $log; then
  echo "FAIL: the check failed, but not on the pin sides"
  exit 1
fi
echo "PASS: the check failed on the moved pin, as it must"
