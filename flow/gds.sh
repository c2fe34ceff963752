#!/bin/bash
# GDS of the final layout, streamed with the platform's layer map
set -euo pipefail
out=$1

# Write the KLayout technology with LEF paths counted from the DEF's folder
lefs=$(tclsh <<'TCL'
source build/tech/tech.tcl
puts [join [concat [list $tech_lef] $cell_lefs $macro_lefs] " "]
TCL
)
gds=$(tclsh <<'TCL'
source build/tech/tech.tcl
puts [join $cell_gds " "]
TCL
)
$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py --template $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt \
  --output $out/klayout.lyt --lef-files $lefs --reference-dir $out

# The SRAMs have abstracts only, so their cells stay empty in the stream
export GDS_ALLOW_EMPTY='fake.*'
klayout -zz -rd design_name=txe -rd in_def=$out/6_final.def -rd in_files="$gds" -rd seal_file="" \
  -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt -rd layer_map="" -r $FLOW_HOME/util/def2stream.py
echo "gds: wrote $out/6_final.gds"
