#!/usr/bin/env bash
# Self-tests of the layout checks

set -u -o pipefail
folder=${1:?give the output folder}
threads=${THREADS:-4}
here=$(dirname "$0")
scripts=$(dirname "$here")
python_klayout=${PYTHON_EXE:-python3}
openroad_run="openroad -no_init -no_splash -threads $threads -exit"
sta_run="sta -no_init -no_splash -threads $threads -exit"
wrong=0
cases=0

# Run one case and compare its verdict and exit status with the expected ones
# A failure may be given as FAIL=TEXT, where TEXT must be part of the reason.
expect() {
    local want=${1%%=*} reason="" label=$2 check=$3
    [[ $1 == *=* ]] && reason=${1#*=}
    shift 3
    local log=$folder/logs/$label.log
    "$@" > "$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -E "^$check[^:]*: (PASS|FAIL)" "$log" | tail -1)
    cases=$((cases + 1))
    if [[ $want == PASS && $status == 0 && ( $verdict == *": PASS" || $verdict == *": PASS "* ) ]] \
        || [[ $want == FAIL && $status != 0 && $verdict == *": FAIL "*"$reason"* ]]; then
        echo "selftest: $label ok (${verdict:-no verdict})"
    else
        echo "selftest: $label WRONG, expected $want, exit $status (${verdict:-no verdict}), see $log"
        wrong=$((wrong + 1))
    fi
}

rm -rf "$folder"
mkdir -p "$folder/logs"

# Make the small inputs
echo "selftest: making the cases in $folder"
python3 "$here/timing_case.py" "$folder/timing" > "$folder/logs/timing_case.log" 2>&1 \
    && CASE_FOLDER=$folder/block $openroad_run "$here/tiny_block.tcl" > "$folder/logs/tiny_block.log" 2>&1 \
    && python3 "$here/ir_case.py" "$folder/ir" > "$folder/logs/ir_case.log" 2>&1 \
    && $python_klayout "$here/tm2_case.py" "$folder/gds" > "$folder/logs/tm2_case.log" 2>&1
if [[ $? != 0 ]]; then
    echo "layout_checks_selftest: FAIL the cases could not be made, see $folder/logs"
    exit 1
fi

# Test the flat timing
timing=$folder/timing
flat() {
    env FLAT_DESIGN=case_top FLAT_TILES="u_tile_0 u_tile_1" FLAT_MACROS=RM_IHPSG13_1P_1024x64_c2_bm_bist \
        FLAT_TOP_NETLIST=$timing/case_top.v FLAT_TILE_NETLIST=$timing/case_tile.v \
        FLAT_TOP_SPEF=$timing/case_top.spef FLAT_TILE_SPEF=$timing/case_tile.spef FLAT_SDC=$timing/case.sdc \
        FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT=$timing/reports/flat_timing.func.slow.rpt \
        "$@" $sta_run "$scripts/flat_timing.tcl"
}
expect PASS flat_fast flat_timing flat FLAT_CORNER=fast FLAT_REPORT=$timing/reports/flat_timing.func.fast.rpt
expect PASS flat_good flat_timing flat
expect PASS flat_table flat_timing python3 "$here/flat_table.py" --reports "$timing/reports" --modes func \
    --out "$timing/flat_timing.rpt"
expect "FAIL=no report" flat_table_missing_mode flat_timing python3 "$here/flat_table.py" --reports "$timing/reports" \
    --out "$timing/flat_timing_shift.rpt"
expect "FAIL=missing input" flat_missing_spef flat_timing flat FLAT_TILE_SPEF=$timing/absent.spef FLAT_REPORT=$timing/bad/missing.rpt
expect "FAIL=module case_tile not found" flat_unlinked_tile flat_timing flat FLAT_TILE_NETLIST=$timing/case_top.v FLAT_REPORT=$timing/bad/unlinked.rpt
expect "FAIL=is empty" flat_empty_tile flat_timing flat FLAT_TILE_NETLIST=$timing/case_tile_stub.v FLAT_REPORT=$timing/bad/empty.rpt
expect "FAIL=without parasitics" flat_short_spef flat_timing flat FLAT_TILE_SPEF=$timing/case_tile_short.spef FLAT_REPORT=$timing/bad/short.rpt
expect "FAIL=read_spef" flat_wrong_spef flat_timing flat FLAT_TILE_SPEF=$timing/case_top.spef FLAT_REPORT=$timing/bad/wrong.rpt
expect "FAIL=setup -" flat_negative_slack flat_timing flat FLAT_SDC=$timing/tight.sdc FLAT_REPORT=$timing/bad/tight.rpt

# Test the slice check
block=$folder/block
slices() {
    env SLICES_DB=$block/case_block.odb SLICES_LIST=$block/slices.txt SLICES_COUNT=4 \
        SLICES_PATTERN='^u_(gather|normalize)_[yck]\.' SLICES_REPORT=$block/reports/slices.rpt \
        "$@" $openroad_run "$scripts/check_slices.tcl"
}
{ cat "$block/slices.txt"; echo "u_gather_y.sum_q[2] 100"; } > "$block/slices_unparsed.txt"
expect PASS slices_good slices slices
expect "FAIL=moved from" slices_moved slices slices SLICES_DB=$block/case_block_moved.odb
expect "FAIL=is PLACED" slices_unlocked slices slices SLICES_DB=$block/case_block_unlocked.odb
expect "FAIL=against 5" slices_count slices slices SLICES_COUNT=5
expect "FAIL=unparsed line" slices_unparsed slices slices SLICES_LIST=$block/slices_unparsed.txt
expect "FAIL=missing input" slices_missing_db slices slices SLICES_DB=$block/absent.odb

# Test the clock report
clock() {
    env CLOCK_LEVEL=case_block CLOCK_CORNER=slow CLOCK_DB=$block/case_block.odb CLOCK_SPEF=$block/case_block.spef \
        CLOCK_SDC=$block/case_block.sdc CLOCK_MACROS="" CLOCK_LIBS="" CLOCK_MACRO_PINS="" CLOCK_INSERTION="" \
        CLOCK_BLOCK="" CLOCK_REPORT=$block/reports/clock_report.slow.rpt "$@" $openroad_run "$scripts/clock_report.tcl"
}
expect PASS clock_good clock_report clock
expect PASS clock_table clock_report python3 "$here/clock_table.py" "$block/reports/clock_report.slow.rpt" \
    --out "$block/reports/clock_report.rpt"
expect "FAIL=missing input" clock_missing_spef clock_report clock CLOCK_SPEF=$block/absent.spef CLOCK_REPORT=$block/bad/missing.rpt
expect "FAIL=against 1" clock_missing_macro clock_report clock CLOCK_MACRO_PINS="sram RM_IHPSG13_1P_1024x64_c2_bm_bist/A_CLK 1" \
    CLOCK_MACROS=RM_IHPSG13_1P_1024x64_c2_bm_bist CLOCK_REPORT=$block/bad/macro.rpt
expect "FAIL=missing input" clock_table_failed clock_report python3 "$here/clock_table.py" "$block/bad/missing.rpt" \
    --out "$block/bad/clock_report.rpt"

# Test the IR drop sum
ir=$folder/ir
expect PASS ir_good ir_sum python3 "$scripts/ir_sum.py" --tile "$ir/tile.json" --top "$ir/top.json" --out "$ir/good.rpt"
expect "FAIL=VDD drops" ir_over ir_sum python3 "$scripts/ir_sum.py" --tile "$ir/tile.json" --top "$ir/top_high.json" --out "$ir/over.rpt"
expect "FAIL=no figure for VSS" ir_no_vss ir_sum python3 "$scripts/ir_sum.py" --tile "$ir/tile.json" --top "$ir/top_no_vss.json" --out "$ir/no_vss.rpt"
expect "FAIL=unparsed ir item" ir_unread ir_sum python3 "$scripts/ir_sum.py" --tile "$ir/tile.json" --top "$ir/top_unread.json" --out "$ir/unread.rpt"
expect "FAIL=no ir check" ir_missing ir_sum python3 "$scripts/ir_sum.py" --tile "$ir/tile.json" --top "$ir/absent.json" --out "$ir/missing.rpt"

# Test the TopMetal2 spacing
gds=$folder/gds
expect PASS tm2_clear tm2_spacing $python_klayout "$scripts/tm2_spacing.py" "$gds/tm2_clear.gds" --out "$gds/clear.rpt"
expect "FAIL=under 5.0 um" tm2_close tm2_spacing $python_klayout "$scripts/tm2_spacing.py" "$gds/tm2_close.gds" --out "$gds/close.rpt"
expect "FAIL=under 5.0 um" tm2_narrow tm2_spacing $python_klayout "$scripts/tm2_spacing.py" "$gds/tm2_narrow.gds" --out "$gds/narrow.rpt"
expect "FAIL=missing input" tm2_missing tm2_spacing $python_klayout "$scripts/tm2_spacing.py" "$gds/absent.gds" --out "$gds/missing.rpt"

# Make the antenna cases
antenna=$folder/antenna
if ! $python_klayout "$here/antenna_strict_case.py" "$antenna" > "$folder/logs/antenna_case.log" 2>&1; then
    echo "layout_checks_selftest: FAIL the antenna cases could not be made, see $folder/logs/antenna_case.log"
    exit 1
fi

# Copy the kit's deck with its diode flag changed
sed 's/area(d) > 0.16 ? 1 : 0/area(d) > 0.2 ? 1 : 0/' "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc" \
    > "$antenna/changed.drc"

# Test the strict antenna check
strict() {
    local label=$1 name=$2
    shift 2
    $python_klayout "$here/antenna_strict.py" "$antenna/$name.gds" --cell case_top --threads "$threads" \
        --out "$antenna/$label.rpt" --work "$antenna/$label" "$@"
}
expect PASS antenna_short antenna_strict strict short antenna_short
expect PASS antenna_standing antenna_strict strict standing antenna_standing
expect PASS antenna_diode antenna_strict strict diode antenna_diode
expect "FAIL=1 gate over 220" antenna_long antenna_strict strict long antenna_long
expect "FAIL=1 gate over 220" antenna_diode_metal2 antenna_strict strict diode_metal2 antenna_diode_metal2
expect "FAIL=missing input" antenna_missing antenna_strict strict missing absent
expect "FAIL=deck changed" antenna_deck_changed antenna_strict strict deck_changed antenna_long --deck "$antenna/changed.drc"
expect "FAIL=timed out" antenna_timeout antenna_strict strict timeout antenna_long --timeout 1

if [[ $wrong != 0 ]]; then
    echo "layout_checks_selftest: FAIL $wrong of $cases cases gave the wrong verdict"
    exit 1
fi
echo "layout_checks_selftest: PASS"
