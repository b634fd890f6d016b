#!/bin/sh
# Spare cell check on broken spare groups and on wrong lists of spare cells in use

openroad_command=${OPENROAD:-openroad -no_init -exit}
source_db=${CHECK_DB:-build/csm_tile/final.odb}
work=build/checks_timing/tests
mkdir -p $work

# Expect a removed group and untied inputs to fail with no list given
for case in "group:^FAIL  row points within" "ties:^FAIL  inputs on ties .* 2 wrong"; do
  mode=${case%%:*}
  expected=${case#*:}
  bad_db=$work/spares_$mode.odb
  log=$work/spares_$mode.log
  echo "making $bad_db from $source_db"
  env SOURCE_DB=$source_db BAD_DB=$bad_db BREAK=$mode $openroad_command tests/cases/spares_break.tcl || exit 1

  echo "running the spare cell check on it, which must fail"
  if env LEVEL=csm_tile CHECK_DB=$bad_db SPARES_USED= $openroad_command flow/scripts/check_spares.tcl > $log 2>&1; then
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

# Wire one spare flop and one spare NAND into logic, and list both
# Any scan flop and any reset will do on the tile, so both patterns match every name.
used_db=$work/spares_used.odb
used_list=$work/spares_used.txt
echo "making $used_db and $used_list from $source_db"
env SOURCE_DB=$source_db ECO_DB=$used_db SPARES_LIST=$used_list CLOCK_NETS='*' RESET_FROM='*' \
  $openroad_command tests/cases/spares_use_flop.tcl || exit 1
nand=$(awk '$1 ~ /_nand0$/ { print $1 }' $used_list)
if [ -z "$nand" ]; then
  echo "FAIL: $used_list names no spare NAND"
  exit 1
fi

# Expect the full list to pass, so that each wrong list below fails on its own fault
log=$work/spares_used.log
echo "running the spare cell check on it with $used_list, which must pass"
if ! env LEVEL=csm_tile CHECK_DB=$used_db SPARES_USED=$used_list $openroad_command flow/scripts/check_spares.tcl > $log 2>&1; then
  cat $log
  echo "FAIL: the check failed a tile whose spare cells in use are all listed"
  exit 1
fi
grep -E "^(PASS|FAIL) " $log

# Expect a used cell left off the list and a listed cell missing from the tile to fail
grep -v "^$nand " $used_list > $work/spares_unlisted.txt
cp $used_list $work/spares_absent.txt
echo "spare_9999_nand0 9999 sky130_fd_sc_hd__nand2_2 10.00 20.00" >> $work/spares_absent.txt
for case in "unlisted:^FAIL  unlisted spares unused .*$nand" "absent:^FAIL  listed spares as recorded .*spare_9999_nand0 not in the database"; do
  mode=${case%%:*}
  expected=${case#*:}
  log=$work/spares_$mode.log
  echo "running the spare cell check on $used_db with $work/spares_$mode.txt, which must fail"
  if env LEVEL=csm_tile CHECK_DB=$used_db SPARES_USED=$work/spares_$mode.txt $openroad_command flow/scripts/check_spares.tcl > $log 2>&1; then
    cat $log
    echo "FAIL: the check passed a wrong list of spare cells in use ($mode)"
    exit 1
  fi
  grep -E "^FAIL " $log
  if ! grep -q "$expected" $log; then
    echo "FAIL: the check failed, but not with '$expected' ($mode)"
    exit 1
  fi
done
echo "PASS: the spare cell check failed on the removed group, the untied inputs, the unlisted cell in use and the absent listed cell, as it must"
