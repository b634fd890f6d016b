#!/bin/sh
# Antenna check across the tile boundary on a tile and strip written for the test (tests/cases/tile_antenna):
# a strip stub of met3 ratio 211 and a tile wire of ratio 356 on the same pin, each within 400 alone. The check
# must fail on the bare tile and pass once the tile has a diode beside its pin.

check=${CHECK_TILE_ANTENNA:-python3 scripts/check_tile_antenna.py}
cases=tests/cases/tile_antenna
lefs="--tech $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $cases/tile.lef"
out=build/checks_timing/tests
mkdir -p $out

echo "running the tile antenna check on the bare tile, which must fail"
$check $lefs --strip $cases/strip.def --tile $cases/tile_bare.def > $out/tile_antenna_bare.log 2>&1
status=$?
cat $out/tile_antenna_bare.log
if [ $status -ne 1 ]; then
  echo "FAIL: the check ended with status $status on the bare tile, not 1"
  exit 1
fi
if ! grep -q "^tile antenna: FAIL, 1 parts over the limit on 1 nets; worst 567.5 against 400.0 on n met3$" $out/tile_antenna_bare.log; then
  echo "FAIL: the check failed, but not on net n's met3 at 567.5 against 400"
  exit 1
fi

echo "running it on the tile with a diode beside its pin, which must pass"
if ! $check $lefs --strip $cases/strip.def --tile $cases/tile_diode.def > $out/tile_antenna_diode.log 2>&1; then
  cat $out/tile_antenna_diode.log
  echo "FAIL: the check failed on the tile with a diode beside its pin"
  exit 1
fi
grep "^tile antenna:" $out/tile_antenna_diode.log
echo "PASS: the check failed on the bare tile and passed with the diode, as it must"
