#!/usr/bin/env bash
# Self-test of the hand-off read-back

set -u -o pipefail
here=$(dirname "$0")
python_klayout=${KLAYOUT_PYTHON:-python3}
top_views=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --views) views=$2 ;;
        --database) database=$2 ;;
        --top-views) top_views=$2 ;;
        --top-database) top_database=$2 ;;
        --top-model) top_model=$2 ;;
        --top-checks) top_checks=$2 ;;
        --top-libs) top_libs=$2 ;;
        --out) folder=$2 ;;
        *) echo "handoff_selftest: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
level=$(basename "$views")
wrong=0
cases=0

# Copy the good views into a case folder, linked and not copied, so that a case replaces a file before editing it
make_case() {
    local label=$1 source=${2:-$views}
    rm -rf "$folder/$label"
    mkdir -p "$folder/$label"
    cp -l "$source"/* "$folder/$label/"
}

# Put a changed file's new digest into its case's manifest, so that only the intended fault remains
reseal() {
    python3 - "$1" "$2" <<'EOF'
import csv, hashlib, pathlib, sys
folder, file = pathlib.Path(sys.argv[1]), sys.argv[2]
rows = list(csv.reader(open(folder / "MANIFEST", newline="")))
digest = hashlib.sha256((folder / file).read_bytes()).hexdigest()
rows = [row[:5] + [digest] + row[6:] if row[0] == file else row for row in rows]
(folder / "MANIFEST").unlink()
csv.writer(open(folder / "MANIFEST", "w", newline=""), lineterminator="\n").writerows(rows)
EOF
}

# Replace a linked file by an edited copy (case, file, sed script)
edit() {
    local target=$folder/$1/$2
    sed -e "$3" "$target" > "$target.new"
    if cmp -s "$target" "$target.new"; then
        echo "handoff_selftest: FAIL the edit $3 changed nothing in $2"
        exit 1
    fi
    rm "$target"
    mv "$target.new" "$target"
}

# Read back one case at the slow corner and compare its verdict and exit status with the expected ones
# A failure may be given as FAIL=TEXT, where TEXT must be part of the reason. The tile's cases take the tile's
# samples, and a case of another level gives its level and read-back options after the label.
expect() {
    local want=${1%%=*} reason="" label=$2 case_level=$level
    [[ $1 == *=* ]] && reason=${1#*=}
    local log=$folder/$label.log
    local options=(--level "$level" --database "$database" --inputs "col_taps[0] col_pad rst_n"
        --outputs "px_data[30] px_valid" --model-drive none --model-checks derated --model-slew 0.4)
    if [[ $# -gt 2 ]]; then
        case_level=$3
        options=(--level "${@:3}")
    fi
    "$here/readback.sh" "${options[@]}" --views "$folder/$label" --corners slow --out "$folder/$label.readback" \
        > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^readback $case_level: (PASS|FAIL)" "$log" | tail -1)
    cases=$((cases + 1))
    if [[ $want == PASS && $status == 0 && $verdict == *": PASS" ]] \
        || [[ $want == FAIL && $status != 0 && $verdict == *": FAIL "*"$reason"* ]]; then
        echo "handoff_selftest: $label ok (${verdict:-no verdict})"
    else
        echo "handoff_selftest: $label WRONG, expected $want, exit $status (${verdict:-no verdict}), see $log"
        wrong=$((wrong + 1))
    fi
}

rm -rf "$folder"
mkdir -p "$folder"
echo "handoff_selftest: cases of $views in $folder"

# Read back the views as they are
make_case good
expect PASS good

# Rename one pin of the LEF that no timing sample uses
make_case pin_renamed
edit pin_renamed $level.lef 's/col_taps\[77\]/col_taps_77/g'
reseal "$folder/pin_renamed" $level.lef
expect "FAIL=col_taps[77] is not in the LEF" pin_renamed

# Shift the largest insertion delay of the slow Liberty by 0.1 ns
make_case insertion_shifted
edit insertion_shifted ${level}_slow.lib '/timing_type : max_clock_tree_path/,/values/s/values("\([0-9.]*\)")/values("SHIFT\1")/'
python3 - "$folder/insertion_shifted/${level}_slow.lib" <<'EOF'
import pathlib, re, sys
path = pathlib.Path(sys.argv[1])
text = re.sub(r'SHIFT([0-9.]+)', lambda found: f"{float(found[1]) + 0.1:.5f}", path.read_text())
path.write_text(text)
EOF
reseal "$folder/insertion_shifted" ${level}_slow.lib
expect "FAIL=insertion max rise" insertion_shifted

# Loosen one setup constraint by 20 ps
make_case setup_changed
edit setup_changed ${level}_slow.lib '/pin("col_pad")/,/^    }/{/timing_type : setup_rising/,/values/s/values("\(-\?[0-9.]*\)")/values("SHIFT\1")/}'
python3 - "$folder/setup_changed/${level}_slow.lib" <<'EOF'
import pathlib, re, sys
path = pathlib.Path(sys.argv[1])
text = re.sub(r'SHIFT(-?[0-9.]+)', lambda found: f"{float(found[1]) - 0.02:.5f}", path.read_text())
path.write_text(text)
EOF
reseal "$folder/setup_changed" ${level}_slow.lib
expect "FAIL=setup col_pad rise" setup_changed

# Pull the Metal3 obstruction 50 um in from the north edge
make_case obstruction_short
python3 - "$folder/obstruction_short/$level.lef" <<'EOF'
import pathlib, re, sys
path = pathlib.Path(sys.argv[1])
text = path.read_text()
edited = re.sub(r"(LAYER Metal3 ;\n\s+RECT\s+\S+ \S+ \S+ )(\S+)( ;)",
                lambda found: f"{found[1]}{float(found[2]) - 50:.3f}{found[3]}", text.split("  OBS")[1], count=1)
path.unlink()
path.write_text(text.split("  OBS")[0] + "  OBS" + edited)
EOF
reseal "$folder/obstruction_short" $level.lef
expect "FAIL=of Metal3 lies outside the LEF's obstructions" obstruction_short

# Rename one pin label in the GDS
make_case label_renamed
rm "$folder/label_renamed/$level.gds"
"$python_klayout" - "$views/$level.gds" "$folder/label_renamed/$level.gds" "$level" <<'EOF'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
cell = layout.cell(sys.argv[3])
renamed = 0
for index in layout.layer_indexes():
    for shape in cell.shapes(index).each():
        if shape.is_text() and shape.text_string == "col_taps[5]":
            shape.text_string = "col_tapz[5]"
            renamed += 1
if renamed != 1:
    sys.exit(f"{renamed} labels col_taps[5]")
layout.write(sys.argv[2])
EOF
reseal "$folder/label_renamed" $level.gds
expect "FAIL=label col_tapz[5]" label_renamed

# Cut the slow Liberty short
make_case liberty_cut
head -c 60000 "$views/${level}_slow.lib" > "$folder/liberty_cut/${level}_slow.lib.new"
rm "$folder/liberty_cut/${level}_slow.lib"
mv "$folder/liberty_cut/${level}_slow.lib.new" "$folder/liberty_cut/${level}_slow.lib"
reseal "$folder/liberty_cut" ${level}_slow.lib
expect "FAIL=abstract $level slow: FAIL" liberty_cut

# Hand off the fast Liberty under the slow one's name
make_case corner_swapped
rm "$folder/corner_swapped/${level}_slow.lib"
cp "$views/${level}_fast.lib" "$folder/corner_swapped/${level}_slow.lib"
reseal "$folder/corner_swapped" ${level}_slow.lib
expect "FAIL=slow hold" corner_swapped

# Hand off the nominal SPEF under the slow corner's name, so that the slow Liberty no longer matches it
make_case spef_nominal
rm "$folder/spef_nominal/${level}_slow.spef"
cp "$views/$level.spef" "$folder/spef_nominal/${level}_slow.spef"
reseal "$folder/spef_nominal" ${level}_slow.spef
expect "FAIL=first slow" spef_nominal

# Change a handed-off file after its manifest was written
make_case manifest_stale
edit manifest_stale ${level}_func.sdc '$a# changed'
expect "FAIL=differs from its manifest entry" manifest_stale

# Leave out the power-aware netlist
make_case netlist_missing
rm "$folder/netlist_missing/$level.pg.v"
expect "FAIL=missing" netlist_missing

# Hand off the top's slow Liberty with the timing model's own input checks, timed without the derates at an ideal
# edge, in place of the derated ones
if [[ -n $top_views ]]; then
    top=$(basename "$top_views")
    read -r -a top_check_options <<< "$top_checks"
    if [[ ${#top_check_options[@]} != 3 || ${top_check_options[0]} != derated || ${top_check_options[1]} != --model-slew ]]; then
        echo "handoff_selftest: FAIL the top's checks are given as '$top_checks', not 'derated --model-slew SLEW'"
        exit 1
    fi
    make_case top_underated "$top_views"
    rm "$folder/top_underated/${top}_slow.lib"
    python3 - "$here/../../flow/common" "$top_model" "$top_views/${top}_slow.lib" "$folder/top_underated.checks" <<'EOF' \
        || { echo "handoff_selftest: FAIL no checks taken from $top_model"; exit 1; }
import pathlib, sys
sys.path.insert(0, sys.argv[1])
from liberty_view import CHECKS, PIN, TIMING, TYPE, VALUE, block_end
view = pathlib.Path(sys.argv[3]).read_text()
stated = {pin[1] for pin in PIN.finditer(view) if "max_transition" in view[pin.start():block_end(view, pin.start())]}
text = pathlib.Path(sys.argv[2]).read_text()
lines = []
for pin in PIN.finditer(text):
    block = text[pin.start():block_end(text, pin.start())]
    if pin[1] not in stated:
        continue
    values = {}
    for timing in TIMING.finditer(block):
        group = block[timing.start():block_end(block, timing.start())]
        check = CHECKS.get(TYPE.search(group)[1])
        if check:
            for found in VALUE.finditer(group):
                values[(check, found[1])] = float(found[3])
    for check in ("setup", "hold"):
        for edge in ("rise", "fall"):
            value = values.get((check, edge))
            lines.append(f"{pin[1]} {check} {edge} " + ("none" if value is None else f"{value:.5f}"))
if all(line.endswith(" none") for line in lines):
    sys.exit(f"handoff_selftest: {sys.argv[2]} has no input check")
pathlib.Path(sys.argv[4]).write_text("\n".join(lines) + "\n")
print(f"handoff_selftest: {len(lines) // 4} inputs' checks taken from {sys.argv[2]}")
EOF
    python3 "$here/../../flow/common/liberty_view.py" --model "$top_model" --checks "$folder/top_underated.checks" \
        --input-slew "${top_check_options[2]}" --out "$folder/top_underated/${top}_slow.lib" \
        || { echo "handoff_selftest: FAIL no underated view written"; exit 1; }
    reseal "$folder/top_underated" ${top}_slow.lib
    expect "FAIL=slow hold l0_data[0]" top_underated "$top" --database "$top_database" --libs "$top_libs" \
        --inputs "l0_data[0] l3_sof rst_n scan_in[11]" --outputs "o_valid scan_out[0]" --model-drive none \
        --model-checks "${top_check_options[@]}"
fi

if [[ $wrong != 0 ]]; then
    echo "handoff_selftest: FAIL $wrong of $cases cases gave the wrong verdict"
    exit 1
fi
echo "handoff_selftest: PASS, $cases cases"
