#!/bin/bash
# ----------------------------------------------------------------------
# gds.sh    GDS of a routed DEF by KLayout's merge
# ----------------------------------------------------------------------
#
# gds.sh DESIGN DEF GDS "LEFS" "CELL_GDS" ALLOW_EMPTY

set -eo pipefail

design=$1
def=$2
gds=$3
lefs=$4
cell_gds=$5
allow_empty=$6

# The kit's technology file names its LEFs relative to the DEF, so a copy
# with the flow's own LEFs as absolute paths goes beside the DEF
tech=$(dirname "$def")/klayout.lyt
python3 - "$PLATFORM_DIR/KLayout/asap7.lyt" "$tech" $lefs <<'PY'
import re, sys, os
source, target, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
text = re.sub(r"(\s*<lef-files>[^<]*</lef-files>)+", "\n   " + entries, text, count=1)
open(target, "w").write(text)
PY

GDS_ALLOW_EMPTY="$allow_empty" klayout -zz -rd design_name="$design" -rd in_def="$def" -rd in_files="$cell_gds" \
  -rd seal_file="" -rd out_file="$gds" -rd tech_file="$tech" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
