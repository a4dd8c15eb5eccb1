#!/bin/bash
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 OLD_RTL_DIR NEW_RTL_DIR" >&2
    exit 2
fi
old_rtl=$(realpath "$1")
new_rtl=$(realpath "$2")

cd "$(dirname "$0")/.."
work=${BUILD_DIR:-build}/trace_match
cell_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
cell_models=("$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v")
period_ns=0.943

fail() {
    echo "TRACE MATCH FAIL: $*"
    exit 1
}

# Packages first, then the other modules, then the SRAM models.
rtl_sources() {
    local dir=$1
    find "$dir" -maxdepth 1 -name '*_pkg.sv' | sort
    find "$dir" -maxdepth 1 \( -name '*.sv' -o -name '*.v' \) ! -name '*_pkg.sv' | sort
    if [ -d "$dir/sim" ]; then
        find "$dir/sim" -maxdepth 1 -name '*.v' | sort
    fi
}

record_trace() {
    local name=$1
    local rtl=$2
    local out=$work/$name
    local sources

    mapfile -t sources < <(rtl_sources "$rtl")
    [ ${#sources[@]} -gt 0 ] || fail "no RTL sources in $rtl"
    local library=()
    for model in "${cell_models[@]}"; do
        [ -f "$model" ] || fail "cell models not found: $model"
        library+=(-v "$model")
    done
    rm -rf "$out"
    mkdir -p "$out"

    # The bench comes first, so its timescale also covers RTL files without one.
    verilator --binary --timing -Wno-fatal -j 2 --Mdir "$out/obj" --top-module cobourg_ldpc_tb \
        tb/cobourg_ldpc_tb.sv tb/cobourg_ldpc_port_monitor.sv "${sources[@]}" "${library[@]}" \
        > "$out/build.log" 2>&1 || fail "$name RTL ($rtl) does not build, see $out/build.log"

    "$out/obj/Vcobourg_ldpc_tb" +test=workload +trace +period_ns=$period_ns > "$out/run.log" 2>&1 || true
    grep -qx 'PORT TRACE' "$out/run.log" || fail "$name run printed no trace, see $out/run.log"
    grep -qx 'BENCH PASS' "$out/run.log" || fail "$name RTL fails the workload, see $out/run.log"
    awk 'started && /^T / { print } /^PORT TRACE$/ { started = 1 }' "$out/run.log" > "$out/trace.txt"
    [ -s "$out/trace.txt" ] || fail "$name trace is empty"
    echo "$name: $(wc -l < "$out/trace.txt") cycles traced ($rtl)"
}

record_trace old "$old_rtl"
record_trace new "$new_rtl"

if cmp -s "$work/old/trace.txt" "$work/new/trace.txt"; then
    echo "TRACE MATCH PASS: $(wc -l < "$work/old/trace.txt") cycles equal"
    exit 0
fi

# First differing line, and the ports that differ on it
line=$(awk 'NR == FNR { old[FNR] = $0; count = FNR; next }
            old[FNR] != $0 { print FNR; found = 1; exit }
            END { if (!found) print (FNR < count ? FNR + 1 : count + 1) }' \
       "$work/old/trace.txt" "$work/new/trace.txt")
old_line=$(sed -n "${line}p" "$work/old/trace.txt")
new_line=$(sed -n "${line}p" "$work/new/trace.txt")
echo "first difference on trace line $line"
echo "  old: ${old_line:-(trace ended)}"
echo "  new: ${new_line:-(trace ended)}"
awk -v old="$old_line" -v new="$new_line" 'BEGIN {
    split("marker cycle rst_n,presetn s_llr_tvalid,tready,tlast s_llr_tdata desc_valid,ready desc_data " \
          "m_dec_tvalid,tready,tlast m_dec_tkeep m_dec_tuser m_dec_tdata psel,penable,pwrite paddr pwdata " \
          "pready,pslverr prdata scan_en,test_mode scan_in scan_out", names, " ")
    count = split(old, a, " ")
    split(new, b, " ")
    for (i = 2; i <= count; i++)
        if (a[i] != b[i])
            printf "  %s: old %s, new %s\n", names[i], a[i], b[i]
}'
fail "port traces differ from cycle $(echo "$old_line" | awk '{ print $2 }')"
