#!/usr/bin/env bash
# Self-test of the floorplan check

set -u -o pipefail
folder=${1:?give the output folder}
level=${2:?give the level, dof_tile or boxfish_dof}
database=${3:?give the placed database}
threads=${THREADS:-4}
here=$(dirname "$0")
scripts=$(dirname "$here")
openroad_run="openroad -no_init -no_splash -threads $threads -exit"
wrong=0
cases=0

# Run the check on one database and compare its verdict and exit status with the expected ones
# A failure may be given as FAIL=TEXT, where TEXT must be part of the reason.
expect() {
    local want=${1%%=*} reason="" label=$2 input=$3
    [[ $1 == *=* ]] && reason=${1#*=}
    local log=$folder/logs/$label.log
    CHECK_DB=$input $openroad_run "$scripts/check_floorplan.tcl" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^check_floorplan: (PASS|FAIL)" "$log" | tail -1)
    cases=$((cases + 1))
    if [[ $want == PASS && $status == 0 && $verdict == *": PASS"* ]] \
        || [[ $want == FAIL && $status != 0 && $verdict == *": FAIL "*"$reason"* ]]; then
        echo "selftest: $label ok (${verdict:-no verdict})"
    else
        echo "selftest: $label WRONG, expected $want${reason:+ ($reason)}, exit $status (${verdict:-no verdict}), see $log"
        wrong=$((wrong + 1))
    fi
}

# Write a bad copy of the database
make_case() {
    local case=$1
    CASE=$case CASE_DB=$database CASE_OUT=$folder/$case.odb $openroad_run "$here/floorplan_case.tcl" \
        > "$folder/logs/make_$case.log" 2>&1 && grep -E "^case: " "$folder/logs/make_$case.log" | sed "s/^case:/selftest: $case,/"
    if [[ $? != 0 || ! -f $folder/$case.odb ]]; then
        echo "floorplan_selftest: FAIL case $case could not be made, see $folder/logs/make_$case.log"
        exit 1
    fi
}

rm -rf "$folder"
mkdir -p "$folder/logs"
if [[ ! -f $database ]]; then
    echo "floorplan_selftest: FAIL missing input $database"
    exit 1
fi

# Make the bad cases of the level
case $level in
    dof_tile) bad="tile_bits=bit-order tile_half=pin-sides tile_slice=slices" ;;
    boxfish_dof) bad="top_buses=south-order top_flags=south-order top_west_layer=pin-sides top_orientation=orientation
        top_channel=channels top_crowded=channels top_utilization=utilization" ;;
    *) echo "floorplan_selftest: FAIL no cases for $level"; exit 1 ;;
esac
echo "selftest: making the $level cases from $database in $folder"
for entry in $bad; do
    make_case "${entry%%=*}"
done

# Check the good database, the bad copies and a missing one
expect PASS ${level}_good "$database"
for entry in $bad; do
    expect "FAIL=${entry#*=}" "${entry%%=*}" "$folder/${entry%%=*}.odb"
done
expect "FAIL=missing input" ${level}_missing "$folder/absent.odb"

if [[ $wrong != 0 ]]; then
    echo "floorplan_selftest: FAIL $wrong of $cases cases gave the wrong verdict"
    exit 1
fi
echo "floorplan_selftest: PASS $level, $cases cases"
