#!/usr/bin/env bash
# ------------------------------------------------------------------
# four_state.sh
# Four-state reset simulation of the top
# ------------------------------------------------------------------

# scripts/four_state.sh OUT_DIR VIEW...  with VIEW rtl, synth or final.
# SIMULATE holds the simulator command, which takes a file list as its
# last argument. Netlists can be replaced from the environment
# (TOP_SYNTH, CHAN_SYNTH, TOP_FINAL, CHAN_FINAL) for the bad case, and
# SOURCE_DIR names a folder that holds another copy of rtl/ and tb/.

set -u

if [ -z "${SIMULATE:-}" ] || [ $# -lt 2 ]; then
    echo "FAIL  four_state: needs SIMULATE, an output folder and what to simulate"
    exit 1
fi
out_dir=$1
shift
mkdir -p "$out_dir"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
bench=tests/cases/four_state_tb.sv
sources=${SOURCE_DIR:+$SOURCE_DIR/}

# Packages first, then the modules in name order
rtl_files() {
    for dir in ${sources}rtl/common ${sources}rtl/chan ${sources}rtl/top; do
        ls "$dir"/*_pkg.sv 2>/dev/null | sort
        ls "$dir"/*.sv | grep -v '_pkg\.sv$' | sort
    done
}

# The kit models RVT cells only. LVT and SLVT cells behave alike, so a
# copy of the netlist names the RVT cell in their place.
rvt_copy() {
    sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$1" > "$2"
}

file_list() {
    local view=$1 list=$out_dir/$1.f
    {
        for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
            echo "-v $model"
        done
        echo ${sources}tb/macros/fakeram_256x128.sv
        echo ${sources}tb/macros/fakeregfile_128x64.sv
        case $view in
            rtl)
                rtl_files
                ;;
            synth|final)
                echo "$out_dir/${view}_mcs_chan.v"
                echo "$out_dir/${view}_mcs_top.v"
                ;;
        esac
        echo "$bench"
    } > "$list"
    echo "$list"
}

failed=0
for view in "$@"; do
    case $view in
        rtl)
            netlists=()
            ;;
        synth)
            netlists=("${CHAN_SYNTH:-build/mcs_chan/synth.v}" "${TOP_SYNTH:-build/mcs_top/synth.v}")
            ;;
        final)
            netlists=("${CHAN_FINAL:-build/mcs_chan/final.v}" "${TOP_FINAL:-build/mcs_top/final.v}")
            ;;
        *)
            echo "FAIL  four_state $view: no such view"
            failed=1
            continue
            ;;
    esac

    missing=""
    for netlist in "${netlists[@]}"; do
        [ -f "$netlist" ] || missing="$missing $netlist"
    done
    if [ -n "$missing" ]; then
        echo "FAIL  four_state $view: missing file$missing"
        failed=1
        continue
    fi
    if [ "$view" != rtl ]; then
        rvt_copy "${netlists[0]}" "$out_dir/${view}_mcs_chan.v"
        rvt_copy "${netlists[1]}" "$out_dir/${view}_mcs_top.v"
    fi

    log=$out_dir/$view.log
    start=$(date +%s)
    $SIMULATE "$(file_list "$view")" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    verdict=$(grep -E '^(PASS|FAIL)  four_state' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
        echo "PASS  four_state $view:${verdict#PASS  four_state:} ($seconds s)"
    else
        detail=${verdict#*four_state:}
        [ -n "$verdict" ] || detail=" no verdict"
        echo "FAIL  four_state $view:$detail, exit $status ($seconds s, $log)"
        tail -n 5 "$log" | sed 's/^/        /'
        failed=1
    fi
done
exit $failed
