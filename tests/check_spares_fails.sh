#!/bin/sh
# Spare cell check on a tile with one group removed and on one with spare inputs untied

openroad_command=${OPENROAD:-openroad -no_init -exit}
source_db=${CHECK_DB:-build/csm_tile/final.odb}
work=build/checks_timing/tests
mkdir -p $work

for case in "group:^FAIL  row points within" "ties:^FAIL  inputs on ties .* 2 wrong"; do
  mode=${case%%:*}
  expected=${case#*:}
  bad_db=$work/spares_$mode.odb
  log=$work/spares_$mode.log
  echo "making $bad_db from $source_db"
  env SOURCE_DB=$source_db BAD_DB=$bad_db BREAK=$mode $openroad_command tests/cases/spares_break.tcl || exit 1

  echo "running the spare cell check on it, which must fail"
  if env LEVEL=csm_tile CHECK_DB=$bad_db $openroad_command flow/scripts/check_spares.tcl > $log 2>&1; then
    cat $log
    echo "FAIL: the check passed a tile with a broken spare group ($mode)"
    exit 1
  fi
  grep -E "^(PASS|FAIL) " $log
  if ! grep -q "$expected" $log; then
    echo "FAIL: the check failed, but not with '$expected' ($mode)"
    exit 1
  fi
done
echo "PASS: the spare cell check failed on the removed group and on the untied inputs, as it must"
