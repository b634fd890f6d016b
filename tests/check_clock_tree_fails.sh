#!/bin/sh
# Clock tree check on a strip with tile 3's clock delayed, and on spare flops in use left off their list

sta_command=${STA:-sta -no_init -no_splash -threads 4 -exit}
strip_out=${STRIP_OUT:-build/signoff/csm_strip}
tile_out=${TILE_OUT:-build/signoff/csm_tile}
spares_used=${SPARES_USED:-}
bad_out=build/checks_timing/tests/clock_delay
log=build/checks_timing/tests/clock_delay.log

mkdir -p build/checks_timing/tests
echo "making $bad_out from $strip_out"
rm -rf $bad_out
tclsh tests/cases/flat_insert_delay.tcl $strip_out $bad_out u_tile3 clk sky130_fd_sc_hd__clkdlybuf4s50_1 4 || exit 1

echo "running the clock tree check on it, which must fail"
if env STRIP_OUT=$bad_out TILE_OUT=$tile_out SPARES_USED=$spares_used CORNER=ss_100C_1v60 $sta_command \
     flow/scripts/check_clock_tree.tcl > $log 2>&1; then
  grep -v "\.spef line [0-9]" $log
  echo "FAIL: the check passed a strip with four delay cells on a tile clock"
  exit 1
fi
grep -E "^(PASS|FAIL) |^u_tile3 " $log

# Expect the skew rule to be among the failures
if ! grep -q "^FAIL  skew" $log; then
  echo "FAIL: the check failed, but not on the skew"
  exit 1
fi

# Expect the strip's own views to stop on a clocked spare flop once its list is left out
# Views without spare flops in use have no such flop, so this part needs the list.
if [ -n "$spares_used" ]; then
  log=build/checks_timing/tests/clock_unlisted_spare.log
  echo "running the clock tree check on $strip_out without $spares_used, which must fail"
  if env STRIP_OUT=$strip_out TILE_OUT=$tile_out SPARES_USED= CORNER=ss_100C_1v60 $sta_command \
       flow/scripts/check_clock_tree.tcl > $log 2>&1; then
    grep -v "\.spef line [0-9]" $log
    echo "FAIL: the check passed clocked spare flops left off the list"
    exit 1
  fi
  grep -E "^(PASS|FAIL) |^Error" $log
  if ! grep -q "not on the list of spares in use" $log; then
    echo "FAIL: the check failed, but not on a clocked spare flop left off the list"
    exit 1
  fi
  echo "PASS: the check failed on the delayed tile clock and on the clocked spare flop left off the list, as it must"
  exit 0
fi
echo "no list of spare cells in use given (SPARES_USED), so no clocked spare flop is tried"
echo "PASS: the check failed on the delayed tile clock, as it must"
