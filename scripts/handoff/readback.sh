#!/usr/bin/env bash
# Hand-off read-back of one level

set -u -o pipefail
here=$(dirname "$0")
threads=${THREADS:-4}
python_klayout=${KLAYOUT_PYTHON:-python3}
# Compare clock-to-output at the SDC's output load, in pF
load=0.010
# Both sides use one timer and one extraction, so only the model's output load may differ by a few ps
tolerance=10
libs=""
model_drive=sdc
# How the view's input checks were timed: plain (as write_timing_model gives them, underated at an ideal
# edge) or derated (hold at an ideal edge and setup at the stated input slew, both with the SDC's derates)
model_checks=plain
model_slew=0
inputs=""
outputs=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --level) level=$2 ;;
        --views) views=$2 ;;
        --database) database=$2 ;;
        --corners) corners=$2 ;;
        --inputs) inputs=$2 ;;
        --outputs) outputs=$2 ;;
        --libs) libs=$2 ;;
        --model-drive) model_drive=$2 ;;
        --model-checks) model_checks=$2 ;;
        --model-slew) model_slew=$2 ;;
        --load) load=$2 ;;
        --tolerance-ps) tolerance=$2 ;;
        --out) out=$2 ;;
        *) echo "readback: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
openroad_run="openroad -no_init -no_splash -threads $threads -exit"
rm -rf "$out"
mkdir -p "$out/logs"

# Run one session, keep its log and show its verdict
run() {
    local label=$1
    shift
    "$@" > "$out/logs/$label.log" 2>&1
    grep -E "^(abstract|routed|gds|netlist) [a-z_]+( \S+)?: (PASS|FAIL)" "$out/logs/$label.log" \
        || echo "readback: $label ended without a verdict, see $out/logs/$label.log"
}

# Time the database with the ports driven as the timing model was written
# The tile's models are written without the SDC's driving cell, which its SDC view keeps.
model_sdc=$views/${level}_func.sdc
if [[ $model_drive == none ]]; then
    model_sdc=$out/${level}_func.model.sdc
    grep -v '^set_driving_cell' "$views/${level}_func.sdc" > "$model_sdc"
    if cmp -s "$model_sdc" "$views/${level}_func.sdc"; then
        echo "readback: FAIL $views/${level}_func.sdc has no driving cell to leave out"
        exit 1
    fi
fi

# Read the abstract and the timing model, and time the routed database on the corner's parasitics, one corner a
# session
first=1
for corner in $corners; do
    echo "readback: $level $corner"
    run abstract.$corner env HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_LEF=$views/$level.lef \
        HANDOFF_LIB=$views/${level}_$corner.lib HANDOFF_INPUTS="$inputs" HANDOFF_OUTPUTS="$outputs" HANDOFF_LOAD=$load \
        HANDOFF_REPORT=$out/abstract.$corner.rpt $openroad_run "$here/abstract.tcl"
    run routed.$corner env HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_DATABASE=$database \
        HANDOFF_SPEF=$views/${level}_$corner.spef HANDOFF_SDC=$model_sdc HANDOFF_LIBS="$libs" HANDOFF_DUMP=$first \
        HANDOFF_INPUTS="$inputs" HANDOFF_OUTPUTS="$outputs" HANDOFF_LOAD=$load \
        HANDOFF_MODEL_CHECKS=$model_checks HANDOFF_MODEL_SLEW=$model_slew \
        HANDOFF_REPORT=$out/routed.$corner.rpt $openroad_run "$here/routed.tcl"
    first=0
done

# Link both netlists on the Liberty views alone, the routed one with its parasitics
sta_run="sta -no_init -no_splash -threads $threads -exit"
echo "readback: $level netlists"
run netlist env HANDOFF_LEVEL=$level HANDOFF_NETLIST=$views/$level.v HANDOFF_LIBS="$libs" HANDOFF_SPEF=$views/$level.spef \
    HANDOFF_SDC=$views/${level}_func.sdc HANDOFF_REPORT=$out/netlist.rpt $sta_run "$here/netlist.tcl"
run netlist_power env HANDOFF_LEVEL=$level HANDOFF_NETLIST=$views/$level.pg.v HANDOFF_LIBS="$libs" HANDOFF_SPEF= \
    HANDOFF_SDC= HANDOFF_REPORT=$out/netlist_power.rpt $sta_run "$here/netlist.tcl"

# Read the GDS against the abstract as the first corner's session read it
echo "readback: $level GDS"
run gds "$python_klayout" "$here/gds_pins.py" --gds "$views/$level.gds" --cell "$level" \
    --map "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map" --abstract "$out/abstract.${corners%% *}.rpt" \
    --out "$out/gds.rpt"

# Judge every figure together
python3 "$here/compare.py" --level "$level" --views "$views" --reports "$out" --corners "$corners" \
    --tolerance-ps "$tolerance" --out "$out/readback.rpt"
