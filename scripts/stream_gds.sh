#!/bin/bash
# Streams a level's final DEF to GDS with the kit's cell layouts.
#   stream_gds.sh LEVEL DEF GDS, with GDS_LEFS and GDS_CELLS from make (hardened blocks' LEF and GDS included)
# The technology file's LEF paths count from the DEF's folder, so it is written there.
set -euo pipefail
level=$1
def=$2
gds=$3
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${GDS_LEFS:?no LEF files}"
: "${GDS_CELLS:?no cell layouts}"
python=${PYTHON_EXE:-python3}
folder=$(dirname "$def")
tech=$folder/$level.lyt
for file in $GDS_LEFS $GDS_CELLS "$def"; do
    [ -s "$file" ] || { echo "stream_gds: missing $file"; exit 1; }
done
"$python" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
    --output "$tech" --lef-files $GDS_LEFS --reference-dir "$folder"
# KLayout takes the format from the file name, so the partial file keeps the .gds ending.
partial=${gds%.gds}.partial.gds
rm -f "$partial"
# def2stream.py exits with the number of cells that found no layout, or of orphan cells.
log=$folder/$level.stream.log
klayout -zz -rd design_name="$level" -rd in_def="$def" -rd in_files="$GDS_CELLS" -rd seal_file="" \
    -rd out_file="$partial" -rd tech_file="$tech" -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "stream_gds: KLayout failed"; exit 1; }
# KLayout only warns, and goes on, where a via, a macro or a LEF is not found: such a GDS is not kept.
if grep -i -E "warn.*(via|macro|lef|not found|unknown)" "$log"; then
    echo "stream_gds: KLayout warned of a missing view"; exit 1
fi
[ -s "$partial" ] || { echo "stream_gds: no GDS written"; exit 1; }
mv -f "$partial" "$gds"
echo "stream_gds: $gds"
