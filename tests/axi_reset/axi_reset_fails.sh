#!/bin/sh
# AXI reset simulation on RTL with the capture fault put back

work=${AXI_RESET_FAILS_WORK:-build/checks_sim/axi_reset_sim_fails}
name=axi_reset_capture_premend
patch_file=tests/cases/$name.patch
log=$work/$name.log

# Copy the RTL and put the fault back
echo "copying rtl/ to $work/$name/rtl and applying $patch_file"
rm -rf $work/$name
mkdir -p $work/$name
cp -r rtl $work/$name/rtl || exit 1
patch -s -p1 -d $work/$name < $patch_file || exit 1

# Run the simulation, which must fail
echo "running the AXI reset simulation on it, which must fail"
if python3 tests/axi_reset/axi_reset_sim.py --rtl $work/$name/rtl --work $work/$name/sim > $log 2>&1; then
  cat $log
  echo "FAIL: the AXI reset simulation passed RTL patched with $patch_file"
  exit 1
fi
grep -E "^(PASS|FAIL)" $log

# Require a point that is not whole in each case
for case in a b; do
  count=$(grep -cE "^  $case +[-+][0-9]+ ps  mixed" $log)
  if [ "$count" -eq 0 ]; then
    echo "FAIL: the AXI reset simulation failed, but no point of case $case is a mixture, see $log"
    exit 1
  fi
  echo "case $case: $count points not whole, the first:"
  grep -m1 -E "^  $case +[-+][0-9]+ ps  mixed" $log
done
echo "PASS: the AXI reset simulation found mixtures in cases a and b of the patched copy, as it must"
