#!/bin/sh
# Stream a level's GDS from its final DEF
# usage: stream_gds.sh LEVEL [extra GDS files] ; macro LEFs come from the level's settings through LEFS
# GDS_BUILD names another folder than build/LEVEL for the DEF and the GDS.
set -e
level=$1
shift
build=${GDS_BUILD:-build/$level}
out=$build/gds
mkdir -p $out
platform=$FLOW_HOME/platforms/sky130hd

# Write the layout technology with absolute LEF paths
echo "stream_gds: technology for $level"
python3 $FLOW_HOME/util/generate_klayout_tech.py --template $platform/sky130hd.lyt --output $out/klayout.lyt \
  --lef-files $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef $LEFS \
  --reference-dir $build

# Merge the cells' layouts into the routed DEF
# The cells are streamed from the kit's own library.
echo "stream_gds: merging $build/final.def"
GDS_ALLOW_EMPTY="${ALLOW_EMPTY:-}" klayout -zz -rd design_name=$level -rd in_def=$build/final.def \
  -rd in_files="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $*" \
  -rd seal_file="" -rd out_file=$build/final.gds -rd tech_file=$out/klayout.lyt \
  -rd layer_map="" \
  -r $FLOW_HOME/util/def2stream.py
test -s $build/final.gds
echo "stream_gds: wrote $build/final.gds"
