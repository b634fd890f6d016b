#!/bin/sh
# Copy the views that other runs build
# usage: collect.sh OUT_FOLDER
set -eu
out=${1:?usage: collect.sh OUT_FOLDER}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
strip_signoff=${VIEW_STRIP_SIGNOFF:-build/signoff/csm_strip}
modes="func shift"

# Copy one file, or stop when it is missing
copy() {
  if [ ! -s "$1" ]; then
    echo "views: missing input $1" >&2
    exit 1
  fi
  mkdir -p "$(dirname "$2")"
  cp "$1" "$2"
  echo "views: copied $1 to $2"
}

# Tile abstract, written one corner per session by its own build
copy build/csm_tile/abstract/csm_tile.lef "$out/lef/csm_tile.lef"
for corner in $corners; do
  copy build/csm_tile/abstract/csm_tile_$corner.lib "$out/lib/csm_tile_$corner.lib"
done

# Parasitics of both levels, as sign-off extracted them
for corner in $corners; do
  copy $strip_signoff/parasitics/$corner.spef "$out/spef/csm_strip_$corner.spef"
  copy build/signoff/csm_tile/parasitics/$corner.spef "$out/spef/csm_tile_$corner.spef"
done

# PLL views
copy views/csm_pll/csm_pll.lef "$out/pll/csm_pll.lef"
for corner in $corners; do
  copy views/csm_pll/csm_pll_$corner.lib "$out/pll/csm_pll_$corner.lib"
done
copy views/csm_pll/csm_pll_model.v "$out/pll/csm_pll_model.v"
copy views/csm_pll/README.rst "$out/pll/README.rst"

# Flat timing across both levels, and the strip's own paths from sign-off
for mode in $modes; do
  for corner in $corners; do
    copy build/checks_timing/logs/flat_timing_${mode}_$corner.log "$out/reports/timing/flat_${mode}_$corner.log"
    for check in setup hold; do
      copy $strip_signoff/timing/$mode/$corner/$check.rpt \
        "$out/reports/timing/csm_strip_${mode}_${corner}_$check.rpt"
    done
  done
done
for corner in $corners; do
  copy build/checks_timing/logs/clock_tree_$corner.log "$out/reports/timing/clock_tree_$corner.log"
done

# Static IR drop of both levels, with the strip's voltage maps compressed
for net in VPWR VGND VDDA VSSA; do
  copy $strip_signoff/ir/$net.log "$out/reports/ir/csm_strip_$net.log"
  copy $strip_signoff/ir/$net.voltage.csv "$out/reports/ir/csm_strip_$net.voltage.csv"
  gzip -n -f "$out/reports/ir/csm_strip_$net.voltage.csv"
done
for net in VPWR VGND; do
  copy build/signoff/csm_tile/ir/$net.log "$out/reports/ir/csm_tile_$net.log"
done
