#!/bin/sh
# Reset simulation on RTL with one reset removed or the sequencer's power-up mend undone

work=${RESET_SIM_FAILS_WORK:-build/checks_sim/reset_sim_fails}

# Copy the RTL and apply one patch
copy_patched() {
  echo "copying rtl/ to $work/$1/rtl and applying tests/cases/$1.patch"
  rm -rf $work/$1
  mkdir -p $work/$1
  cp -r rtl $work/$1/rtl || exit 1
  patch -s -p1 -d $work/$1 < tests/cases/$1.patch || exit 1
}

# Expect the unknown signal that each removed reset leaves
for case in "reset_no_run_default:fe_clk\[0\]" "reset_no_ro_valid_reset:ro_valid"; do
  name=${case%%:*}
  signal=${case#*:}
  patch_file=tests/cases/$name.patch
  log=$work/$name.log
  copy_patched $name

  echo "running the reset simulation on it, which must fail"
  if python3 tests/reset_sim/reset_sim.py --rtl $work/$name/rtl --work $work/$name/sim > $log 2>&1; then
    cat $log
    echo "FAIL: the reset simulation passed RTL patched with $patch_file"
    exit 1
  fi
  grep -m1 "^  error: $signal is [xz]" $log
  grep -E "^(PASS|FAIL)|X or Z in|core_clk gave" $log
  if ! grep -q "^  error: $signal is [xz]" $log; then
    echo "FAIL: the reset simulation failed, but not on $signal"
    exit 1
  fi
done

# Expect both power-up cases in RESTART to stay stopped without the mend
name=sequencer_restart_stuck
patch_file=tests/cases/$name.patch
log=$work/$name.log
copy_patched $name

echo "running the reset simulation on it, whose power-up cases in RESTART must fail"
if python3 tests/reset_sim/reset_sim.py --rtl $work/$name/rtl --work $work/$name/sim > $log 2>&1; then
  cat $log
  echo "FAIL: the reset simulation passed RTL patched with $patch_file"
  exit 1
fi
grep -E "^  [0-7] [A-Za-z]+ .*FAIL" $log
grep -E "^(PASS|FAIL)" $log
for value in c3 34; do
  if ! grep -q -E "^  3 RESTART +$value +.*FAIL" $log; then
    echo "FAIL: the power-up case in state 3 RESTART with applied $value passed RTL patched with $patch_file, see $log"
    exit 1
  fi
done
echo "PASS: the reset simulation failed on all three patched copies, the last in both RESTART power-up cases, as it must"
