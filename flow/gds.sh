#!/usr/bin/env bash
# GDS stream-out
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
design=dazaifu_mac
database=$(realpath -m "${1:-$repo/build/flow/final.odb}")
gds=$(realpath -m "${2:-${database%.*}.gds}")
python=${PYTHON_EXE:-python3}

if [ ! -f "$database" ]; then
    echo "gds: missing database $database"
    exit 1
fi
mkdir -p "$(dirname "$gds")"

# Ask the synthesis make for the kit's files
settings=$(cd "$repo" && make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$repo/flow/config.mk" \
    WORK_HOME="${FLOW_BUILD_DIR:-$repo/build/flow}/orfs" \
    print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-GDS_FILES print-KLAYOUT_TECH_FILE)
setting() {
    sed -n "s/^$1: *//p" <<< "$settings"
}
lefs=$(setting TECH_LEF; setting SC_LEF; setting ADDITIONAL_LEFS)
cell_gds=$(setting GDS_FILES)
layer_tech=$(setting KLAYOUT_TECH_FILE)
for file in $lefs $cell_gds $layer_tech; do
    if [ ! -f "$file" ]; then
        echo "gds: missing kit file $file"
        exit 1
    fi
done

# Write the DEF
# A DEF can be given in place of the database, as the final stage writes one.
if [[ $database == *.def ]]; then
    def=$database
else
    def=${gds%.gds}.def
    echo "gds: writing $def from $database"
    openroad -no_init -no_splash -exit <(printf 'read_db {%s}\nwrite_def {%s}\n' "$database" "$def")
fi

# Write the layer map with absolute LEF paths
# KLayout reads a .lyt's relative LEF paths from the DEF's folder, and a
# via whose LEF it cannot find is dropped with only a warning.
lyt=${gds%.gds}.lyt
lef_entries=$(printf '<lef-files>%s</lef-files>' $(realpath $lefs))
sed -e "s|<base-path>.*</base-path>|<base-path>$(dirname "$layer_tech")</base-path>|" \
    -e "s|<lef-files>.*</lef-files>|$lef_entries|" "$layer_tech" > "$lyt"
echo "gds: layer map $lyt with $(grep -o '<lef-files>' "$lyt" | wc -l) LEF files"

# List the macros without layout
# The kit ships LEF and Liberty for the fakeram SRAMs but no GDS, so their
# cells stay empty in the stream, and sign-off treats them as black boxes.
black_boxes="fakeram_256x64 fakeram_256x128"

# Merge the DEF with the cell layouts
# The stream goes to a scratch name first, so that a GDS that fails its
# check never stands under the final name.
unchecked=${gds%.gds}.unchecked.gds
log=${gds%.gds}.stream.log
rm -f "$gds" "$unchecked"
echo "gds: streaming $def into $unchecked"
GDS_ALLOW_EMPTY="^(${black_boxes// /|})\$" klayout -zz \
    -rd design_name="$design" \
    -rd in_def="$def" \
    -rd in_files="$cell_gds" \
    -rd seal_file="" \
    -rd out_file="$unchecked" \
    -rd tech_file="$lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$log"

# Stop on reader warnings
# The database is in nanometres and the GDS in quarter nanometres, so the
# unit warning is expected. Any other warning means a lost LEF, macro or via.
warnings=$(grep -E '^(Warning|\[ERROR\])' "$log" | grep -v 'DEF UNITS does not match reader DBU' || true)
if [ -n "$warnings" ]; then
    echo "gds: the stream gave $(wc -l <<< "$warnings") warnings or errors:"
    head -20 <<< "$warnings"
    exit 1
fi

# Read the GDS back
check_arguments=(--top "$design" --def "$def")
for macro in $black_boxes; do
    check_arguments+=(--black-box "$macro")
done
"$python" "$repo/scripts/check_gds.py" "${check_arguments[@]}" "$unchecked" | tee "${gds%.gds}.check.log"
mv "$unchecked" "$gds"
echo "gds: wrote $gds"
